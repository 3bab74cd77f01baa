Run 16: release 1.1, the ECO stage again with the clock leaf split
==================================================================

Run 16 continues the build of run 15 (a clean checkout of 11bafbc) at commit
950e75e, which changes the ECO stage alone. In the same checkout,

.. code-block:: text

   make signoff THREADS=14 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

reran the ECO stage and everything after it, since no other stage's inputs had
changed: the GDS, the views, the own checks and the sign-off, in 28 minutes.

.. code-block:: text

   eco: worst setup slack 16.1 ps, worst hold slack -2.1 ps, 0 slew violations, 1 clock pins over 60 ps
   eco: clock leaf clknet_2_1__leaf_u_sample_input.sample_clk split, 1 sinks to clock_split_0
   eco: 13 cells new, resized or moved; 26 nets to route
   eco: 0 DRC markers left by the router, 26 nets routed
   SIGNOFF PASS valleybrook: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the slow pin lay nearer to itself than to the old driver, so the new BUFx12
drives that one flop. The worst register clock pin now reads 45.6 ps at TT (on
``u_sample_input.sample_antenna[1]``), against 70.8 ps in run 15. Every other
figure is within 0.3 ps or 0.01% of run 15's. ``runs/signoff.csv`` from this run was
committed as 0378e27, and ``signoff run signoff/valleybrook.toml --release`` ran
from that commit on the same build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Release 1.0 (run 13)
     - Release 1.1 (run 16)
   * - Hold buffers and delay cells in the final database (flow)
     - 5,316
     - 1,184
   * - Placed cells
     - 62,928
     - 58,614
   * - Standard-cell area
     - 8,906 um2
     - 8,611 um2
   * - Power at SS, workload run
     - 60.8 mW
     - 60.0 mW
   * - Setup slack, SS, functional
     - +24.5 ps
     - +16.1 ps
   * - Hold slack, SS / TT / FF
     - +7.9 / +9.1 / +5.6 ps
     - +15.7 / +11.7 / +6.1 ps
   * - Clock skew, clock pin slew at TT, port register skew
     - 45.8, 54.4, 23.3 ps
     - 48.3, 45.6, 18.3 ps
   * - Wire, vias
     - 296.2 mm, 601,997
     - 300.6 mm, 588,160
   * - Static drop, VDD / VSS
     - 1.08% / 1.01%
     - 1.08% / 1.01%
   * - Coverage, lines / branches; mutants
     - 99.8% / 98.6%; 100%
     - 99.8% / 98.6%; 100%

Setup slack is 8.4 ps below release 1.0's. The worst path runs inside the NCO bank
(``snap_phase[10]`` to ``nco_theta[9]``), whose placement differs from run 13's,
as run 15 explains.

Hold-buffer census
------------------

``make hold-census`` on this build's final database and sign-off run (160 s),
beside run 13's:

.. code-block:: text

   hold_master: HB4xp67_ASAP7_75t_L 1184

   class        buffers  area_um2        run 13
   scan_input       273     27.86          2284
   hold_buffer       68      6.94          1801
   inverter         551     56.24           490
   sram_input         0      0.00           202
   flop_d           100     10.21           291
   other            192     19.60           248
   total           1184    120.84          5316 (387.54 um2)

   pair      worst_ps  timed asking buffers
   func FF       6.10   1139    522     575
   shift FF      6.10   1139    522     575
   no pair asks: 609 (run 13: 2,523)

   chain flops  hops  leaf  gate later  max_ps mean_ps holds
   total  7854  7838  7013  7302  4320    17.4     0.5   292   (run 13: 2529 leaf, 24.1 max, 3132 holds)

             count    int_mw switch_mw   leak_mw  total_mw
   hold       1184     0.045     0.040     0.003     0.088   (run 13: 0.490)

Now 7,013 of the 7,838 chain hops stay on one clock leaf, against 2,529, and the
SI nets carry 292 delay cells, against 3,132 buffers. The largest class left is
functional: delay cells ahead of an inverter (551). Which paths they sit on was not
read. About half of the delay cells (609) are asked for by no check
once extracted, as in run 13, because the clock tree stage repairs on placement
estimates. The hold cells take 0.088 mW, 0.4 mW less than run 13's buffers, which
is about half of the 0.8 mW that the block saved.

Own checks
----------

All ran on the final database of this build, inside ``make signoff``:

* reserved M7 tracks: PASS, 990 reservation blockages;
* SLVT share: 5,575 cells, 9.5% (at most 25%);
* floorplan and scan targets: 0 failed, chains of 496 to 512 flops and 262 on
  ``axil_clk``, each chain on one clock;
* scan shift through all 16 chains of the routed netlist: SCAN TRACE PASS and
  SCAN SIM PASS;
* four-state reset simulation of the final netlist: XPROP PASS;
* views against each other: PASS (1,847 pin shapes on 9 layers);
* eight slices in a row from the views: PASS, cascade setup +450.3 ps and hold
  +224.4 ps at SS, +619.7 ps and +114.8 ps at FF, on every hop;
* the views check and the row check on their planted faults: each failed, as it
  must.

Not done in this run: a DRC of the whole die, and flat timing of eight slices
with their netlists and SPEF.
