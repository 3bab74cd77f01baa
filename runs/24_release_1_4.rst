Run 24: release 1.4, laid out anew from rtl/
==============================================

Release 1.4 carries three changes on release 1.3: the cascade saturation status
(``STATUS[23:16]``), two mends of the RTL (an AXI4-Lite access counts only at its
handshake edge; own sums are formed on fixed slots of the period counter and kept in a
ring of 26 sums that the cascade reads at its lag), and a skew budget of 15 ps either
way between the ``clk`` and ``axil_clk`` pins of a slice. The change in the RTL and in
both SDC files rules out a metal-only change on the 1.3 base, so the block is laid out
again by the full flow.

Run 24 is a clean clone of 2efa9a4 with ``build/`` an empty link under /var/cache:

.. code-block:: text

   make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It took 2 h 40 min, the sign-off run included, with a CI run at 4 threads on the same
machine for its first half hour, and gave SIGNOFF PASS (28 checks passed). Its
``runs/signoff.csv`` was committed as c9c6585, and ``signoff run signoff/valleybrook.toml
--release`` ran from that commit on the same build: SIGNOFF PASS, 29 checks passed. ``make picture``
and ``make hold-census`` ran on this build after the sign-off runs.

Excerpts of the logs (the synthesis report, the floorplan, tree, global and detailed
route, ECO, own checks and sign-off):

.. code-block:: text

   Chip area for module '\valleybrook': 11876.614860
   [INFO IFP-0104] Effective utilization:                0.466
   scan stitch after the tree: 8370 flops in 16 chains, 224 idle buffers removed
   leaf split pass 1: 7 leaves over 50 ps or 60 um
   leaf split pass 6: 1 leaves over 50 ps or 60 um
   leaf split pass 7: 0 leaves over 50 ps or 60 um
   cts SS: 8378 register clock pins, worst 47.2 ps at u_lane_word.gen_pair[3].odd_sample[12]$_DFF_P_/CLK
   Total          3011514        541706           17.99%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 705 hold buffers.
   [INFO DRT-0199]   Number of violations = 16200.
   [INFO DRT-0199]   Number of violations = 0.
   eco: Vt recovery, 2258 of 2658 SLVT cells to LVT, leakage at SS 1.600 to 1.500 mW, setup 36.0 to 20.0 ps, hold -1.4 to -1.6 ps
   eco: 56 cells new, resized or moved; 111 nets to route
   eco: 0 DRC markers left by the router, 111 nets routed
   spare_report: 748 spare cells, 98.5 um2
   spare_report: 88 scan flops, 66 on clk, 22 on axil_clk
   spare_report: 44 clusters, 1430400 row sites, farthest 19.50 um from a cluster at (52.52, 28.75)
   PASS scan_chains: lengths 539 541 533 539 545 534 539 543 540 542 536 533 546 534 542 284
   xprop: 3057 clk cycles checked, 0 unknown control outputs (0 of them in reset), 0 failed reads
   SIGNOFF PASS valleybrook: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before this run
---------------

* Trial of the budget alone. The 1.3 RTL with the inter-clock uncertainty of the
  budget (40 ps setup, 23 ps hold between the two clocks), taken to global route:
  setup +24.1 ps at SS and hold +1.9 ps at FF after repair, with 873 hold buffers.
  The run was stopped there, so it has no routed figure.
* Floorplan stop. The first form of the lag mend kept the own sums in a store of
  32 entries (four aligned times by eight beams). Its netlist filled 47.23% of the
  frozen core, and the floorplan stage stopped, as it must beyond one point from 46%.
  The store was cut to a ring of 26 entries, which the 32 cycles of lag 31 need, and
  the stage then passed at 46.53% (the RTL of the release reads 46.62%).
* A first attempt of run 24, on the RTL of this release before b98c1aa, stopped twice
  at the tree stage: one leaf of the lane word's gated tree, with a single sink, read
  52 ps of clock slew at SS against the stage's aim. The slew of such a leaf comes from
  the load of the net above it, so ``flow/cts.tcl`` now splits that net (b98c1aa), and
  takes up to six split passes, since each split of a net above a slow leaf takes a
  pass of its own (f1be8dd). Resumed in the same folder, the tree stage then passed
  with six passes and setup +21.3 ps at SS. After global route and repair that attempt read setup +21.3 ps at
  SS and hold +1.6 ps at FF, with 705 hold buffers. It reached the second iteration of
  detailed routing (16,200 violations after the first) when its machine was shut
  down, so it has no routed figure either. Run 24 is the run of 2efa9a4 from an empty
  build.

Stages
------

The flow's own timer, SS setup and FF hold in ps, placement parasitics up to global
route and extracted ones in the ECO stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at
     - Cells
     - Setup, SS
     - Hold, FF (clk / axil_clk)
     - Hold buffers
   * - placement
     - 0 h 12 min
     - 57,149
     - +18.8
     - -11.8 / +3.1
     - 0
   * - clock tree
     - 0 h 18 min
     - 58,897
     - +21.3
     - -35.8 / -26.3
     - 0
   * - global route, repaired
     - about 0 h 27 min
     - 59,778
     - +21.3
     - +1.6 / +2.7
     - 876
   * - detailed route
     - 1 h 36 min
     - 59,778
     - not read
     - not read
     - 876
   * - ECO, extracted
     - 1 h 58 min
     - fillers counted
     - +20.5
     - +3.0 / +3.4
     - 929

The GDS was written at 2 h 02 min, the views and the own checks ended at 2 h 22 min,
and the sign-off run took 17 min 18 s. The tree stage leaves hold to the repair after
global route.

Global route ended with no overflow. Detailed routing took 1 h 9 min at 8 threads and
24.1 GB at its peak, and ended with 0 violations. The ECO repaired the remaining hold
and slew misses of the extracted database (hold -1.4 ps at FF, 34 slew misses) and
routed 111 nets with no marker left. The hold buffers column is the flow's count of
HB4xp67 cells, spares aside: the repair after global route inserted 705 of them and
the ECO 53, and where the other 171 of the 876 come from was not traced. Setup at SS kept 20 ps after the
Vt recovery, as its floor asks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Release 1.3 (run 20)
     - Release 1.4 (run 24)
   * - Setup, SS
     - +20.3 ps
     - +20.5 ps, u_nco_bank.snap_phase[10] to u_nco_bank.nco_theta[9]
   * - Hold, SS / TT / FF
     - +4.2 / +6.0 / +3.0 ps
     - +15.7 / +8.0 / +3.0 ps, all on the sum ring (own_sum or an entry into the next entry's scan input)
   * - Crossings between clk and axil_clk, timed with the 15 ps pin skew (flat row, a slice alone)
     - not timed with a budget
     - SS: clk to axil_clk setup +394.9, hold +31.6 ps; axil_clk to clk setup +227.9, hold +50.4 ps. FF: +554.2 / +10.6 and +489.0 / +4.8 ps
   * - Register clock pin slew, TT
     - 37.7 ps
     - 45.5 ps
   * - SRAM clock pin slew, TT (census)
     - 25.7 ps
     - 25.5 ps
   * - Register and SRAM clock pin slew, SS, tree stage (flow)
     - 50.4 and 36.5 ps
     - 47.2 and 36.4 ps
   * - Register clock skew
     - 53.1 ps
     - 42.0 ps
   * - Port register skew (limit 40.7 ps)
     - 28.9 ps
     - 18.8 ps
   * - Power, SS, workload run
     - 59.6 mW
     - 60.8 mW (internal 33.2, switching 8.1, leakage 1.5; clock 4.4; SRAMs 38.8 with the 3 mW each that the limits add)
   * - Static drop, VDD / VSS
     - 1.08 / 1.01%
     - 1.08 / 1.01%
   * - Hold delay cells and buffers (flow)
     - 871
     - 929
   * - Of them asked for by no check (census)
     - 322
     - 257
   * - Spare cells, area
     - 731 (86 scan flops), 96.2 um2
     - 748 (88 scan flops), 98.5 um2
   * - Farthest row site from a spare cluster
     - 19.36 um
     - 19.50 um
   * - Synthesized cells; registers
     - 57,307
     - 57,875 (sign-off size); 8,290
   * - Cell area; wire
     - 8,685 um2; 303.9 mm
     - 8,790 um2; 313.7 mm
   * - SLVT share (flow)
     - 0.7%
     - 0.7% (402 cells)
   * - Scan chains
     - 16, 504 to 520 flops, 284 on axil_clk
     - 16, 533 to 546 flops, 284 on axil_clk
   * - Coverage, lines / branches
     - 99.8 / 98.6%
     - 99.8 / 98.8%
   * - Flat row, SS: inside a slice setup / hold, hop hold aligned / skewed
     - +20.3 / +4.2, +125.9 / +75.9 ps
     - +20.5 / +15.7, +129.5 / +79.5 ps
   * - Flat row, FF: inside a slice setup / hold, hop hold aligned / skewed
     - +332.7 / +3.0, +56.0 / +6.0 ps
     - +328.0 / +3.0, +57.8 / +7.8 ps
   * - Views in a row, SS / FF worst hold
     - +177.2 / +85.7 ps
     - +181.2 / +88.2 ps

Power rose by 1.2 mW over release 1.3 and is 1.0 mW over the 59.8 mW that release 1.3
was held to. In the sign-off power table the 1,333 registers of the reduction tree,
most of them the ring of 26 sums of 46 bits, take 0.74 mW, and the whole sequential
power is 5.93 mW. No 1.3 database was rebuilt for this record, so the table was not set
beside 1.3's unit by unit, and the rise is not traced further.

Hold at SS rose from +4.2 to +15.7 ps. The path behind the 1.3 figure was not traced
on this database. The worst hold at every corner is now a scan hop inside the ring (an
entry's output into the next entry's scan input, or the sum register into an entry's).
The worst crossing between the two clocks keeps +4.8 ps of hold at FF (``axil_clk`` to
``clk``, a slice alone in the flat row) with the 23 ps of inter-clock hold uncertainty,
which already holds the 15 ps of the budget.

Hold census
-----------

``make hold-census`` on the sign-off database (excerpt):

.. code-block:: text

   hold_buffers: 929
   class        buffers  area_um2
   scan_input       193     19.70
   inverter         497     50.72
   other            186     18.98
   pair      worst_ps  timed asking buffers time_s
   func FF       3.00    929    672     672     35
   asked_by         sta     mux
   both             672     513
   no pair          257     257
   clock     corner registers   min_ps   max_ps  mean_ps  skew_ps
   clk       SS          8090   260.90   302.87   279.64   41.974
   axil_clk  SS           288   280.94   302.36   294.43   21.421
   SRAM clock pin                                                 SS_ps     TT_ps     FF_ps   SS_slew   TT_slew   FF_slew
   gen_buffer[0].u_alignment_buffer.u_sram.u_macro/clk           213.09    161.22    131.34     36.78     25.54     19.82

Clock spacing of the ECO's nets
-------------------------------

The base ECO stage takes the spacing rule off 265 clock nets before it routes.
``scripts/check_clock_spacing.py`` was run by hand on the final database over the 40
nets that ``reports/eco.route_changes.rpt`` names (20 changed and 20 added, of 61 and
56). It failed:

.. code-block:: text

   FAIL clock spacing: 51 touched shapes closer than the clock rule to a clock wire, on M2 M3 M4 M5

In all 86 shapes of the 40 nets lie below the clock rule (36 nm on M2 and M3, 48 nm on
M4 and M5), at 18 nm on M2 and M3 and 24 nm on M4 and M5 at the least: 34, 42, 6 and 4
on M2 to M5. 35 of them lie beside a clock shape that passes a pin landing, and the
other 51 fail the check. Sign-off's DRC passes them. The other 77 nets were not
checked.

Not run
-------

The DRC deck ran on the 56 windows that the sign-off command samples. The whole die was
not run.
