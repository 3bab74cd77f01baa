Run 25: release 1.5, laid out anew from rtl/
==============================================

Release 1.5 carries one mend of the RTL on release 1.4. At the strobe that enables the
combiner, the frame timer took ``CASCADE_LAG`` in the strobe's accept cycle, while the
effective ``COMBINE_EN`` was still 0, and again in the next cycle for the accepted
strobe. A lag write whose register changed between the two (AW/W handshake two cycles
before the strobe) put the first own beat on the old lag and the rest of the period on
the new one, so one beam left twice and another not at all. The timer now takes the
lag again after an accepted strobe only when the combiner was on before it (96ee3c6).
The bench run ``test=lag_change`` places the lag write's handshake at every offset from
X - 7 to X + 3 around the enabling strobe, and the model keeps both lags where the copy
rule leaves the choice free. On the RTL of release 1.4 the run failed in all five rounds
at X - 2 and nowhere else (12,780 mismatches). On the mended RTL it passes, and every
X - 2 round took the old lag.

The mend adds a register and changes the lagged schedule's logic, so the block is laid
out again by the full flow rather than changed in the metal layers on the 1.4 base.

Run 25 is a clean clone of 96ee3c6 with ``build/`` an empty link under /var/cache. It
stopped three times, twice in the flow's own checks and once at sign-off, and was
resumed in the same build after each fix, from the stage that the fix changed:

.. code-block:: text

   make final views own-checks THREADS=8 FLOW_THREADS=8     # 96ee3c6, stopped after route
   make final views own-checks THREADS=8 FLOW_THREADS=8     # 521d4c0, from the tree stage
   make top-check-bad                                       # c396964
   make final THREADS=8 FLOW_THREADS=8                      # 1525935, from the ECO stage
   signoff run signoff/valleybrook.toml -j 8 --record       # 1525935
   make views own-checks THREADS=8 FLOW_THREADS=8           # 1525935, beside the sign-off

Synthesis, floorplan and placement ran once, from 96ee3c6. Every later commit changes
only the stage it resumes from, a check target, the bench, the model or the documents,
so a clean build of the final commit makes the same database. No clean build of the
final commit was timed. The last sign-off run took 21 min 45 s with the own checks
running beside it, and gave SIGNOFF PASS (28 checks passed). Its ``runs/signoff.csv``
was committed as 28d3a7d, and ``signoff run signoff/valleybrook.toml --release`` ran from
that commit on the same build: SIGNOFF PASS, 29 checks passed. ``make picture`` and ``make hold-census`` ran on
this build after the sign-off runs.

Stops and fixes
---------------

* Route stage, clock slew. The flow's check after routing stopped the first pass:

  .. code-block:: text

     route SS: 8379 register clock pins, worst 65.9 ps at u_nco_bank.snap_phase[12]$_DFF_P_/CLK
     route SS: 11 clock pins over 60 ps

  All eleven hang on one leaf of the NCO bank's snap gate. The tree builder had left
  that leaf's BUFx12 beside the gate's root, 33 um west of its twelve registers, so the
  leaf net carried the long wire. Placement estimates read 42.2 ps there, and the
  routed net 65.9 ps. The other leaf of that gate, 38 um from its registers, read
  54.0 ps routed. The tree stage now moves every leaf buffer that stands more than
  20 um from the centre of its registers to that centre, with the dummy loads of its
  net (521d4c0). It moved 39 leaf buffers. The leaf split then found 3 leaves over the
  aim where it had found 26, and the routed tree read 44.7 ps at SS and 36.9 ps at TT.

* Flat row bad case. ``make top-check-bad`` plants ``axil_clk`` 60 ps late at slice 3
  and 60 ps early at slice 5, and timed it at SS. On the views of the second pass the crossing from
  ``axil_clk`` to ``clk`` kept +62.1 ps of hold at SS, so slice 5 still passed
  (+2.1 ps) and the target stopped with "slice_5 not caught". The case is now timed at
  FF, where the crossings keep +7.4 and +7.7 ps, and it fails in both slices (-52.6 and
  -52.3 ps) and nowhere else (c396964).

* Port register skew. The first sign-off of the routed database failed one check:

  .. code-block:: text

     FAIL  clocks       15 of 16 items passed, 602 s
             fail port_skew/func/SS/clk: 0.048941 ns (at most 0.04069), u_sample_input.sample_i[13]$_DFF_P_/CLK at 0.3118, mean 0.2628; 1 of 186 port registers over

  The leaf split of the tree stage had cloned the first buffer of the sample input
  gate and placed the clone 30 um west, beside the port registers at the west pins, so
  the gate (an ICGx1) drove a net reaching 50 um and took 78 ps from its clock to its
  output. The tree of the first pass already put those registers 80.6 ps after the
  mean of all registers at SS, so the miss does not come from the leaf buffer move.
  Whether that pass made the same split was not read. The ECO stage now sizes a
  gate whose gated net reaches more than 20 um to ICGx2 (1525935). Timed on the failed
  database, ICGx2 took the sample registers 39 ps earlier and left setup at +20.2 ps.
  No other gate of run 25, and none of run 24, reaches over 10 um. The flow has no
  check of its own on port register skew, so the stop came only at sign-off.

Excerpts of the logs of the final passes (synthesis, floorplan, tree, global and
detailed route, ECO, own checks and sign-off):

.. code-block:: text

   Chip area for module '\valleybrook': 11841.418740
   [INFO IFP-0104] Effective utilization:                0.465
   scan stitch after the tree: 8371 flops in 16 chains, 196 idle buffers removed
   leaf buffers moved to their registers: 39
   leaf split pass 1: 3 leaves over 50 ps or 60 um
   leaf split pass 3: 0 leaves over 50 ps or 60 um
   cts SS: 8379 register clock pins, worst 42.1 ps at spare_c13_flop1/CLK
   Total          3011260        541067           17.97%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 952 hold buffers.
   [INFO DRT-0199]   Number of violations = 16216.
   [INFO DRT-0199]   Number of violations = 0.
   route SS: 8379 register clock pins, worst 44.7 ps at u_nco_bank.gen_antenna[0].gen_present.phase_q[21]$_DFF_P_/CLK
   eco: Vt recovery, 1868 of 2353 SLVT cells to LVT, leakage at SS 1.600 to 1.510 mW, setup 23.1 to 20.2 ps, hold -0.1 to -0.1 ps
   eco: clock gate u_sample_input.u_gate_sample.u_icg sized to ICGx2, its gated net reaches over 20 um
   eco: 54 cells new, resized or moved; 106 nets to route
   eco: 0 DRC markers left by the router, 106 nets routed
   spare_report: 748 spare cells, 98.5 um2
   spare_report: 44 clusters, 1430400 row sites, farthest 19.51 um from a cluster at (52.62, 28.75)
   PASS scan_chains: lengths 536 542 538 544 532 544 536 543 532 540 544 540 533 544 539 284
   xprop: 3057 clk cycles checked, 0 unknown control outputs (0 of them in reset), 0 failed reads
   port_skew/func/SS/clk 0.017315 ns (at most 0.04069), u_nco_bank.gen_antenna[5].gen_present.freq_q[22]$_DFF_P_/CLK at 0.28, mean 0.2627; 0 of 186 port registers over
   SIGNOFF PASS valleybrook: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

The flow's own timer, SS setup and FF hold in ps, placement parasitics up to global
route and extracted ones in the ECO stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass, ended at
     - Cells
     - Setup, SS
     - Hold, FF (clk / axil_clk)
     - Hold buffers
   * - placement
     - first, 0 h 14 min
     - 56,930
     - +14.5
     - -12.7 / +3.6
     - 0
   * - clock tree
     - second, 0 h 5 min after its start
     - 58,727
     - +20.9
     - -33.4 / -25.9
     - 0
   * - global route, repaired
     - second, 0 h 10 min
     - 59,711
     - +19.2
     - +1.0 / +3.7
     - 952
   * - detailed route
     - second, 1 h 7 min
     - 59,711
     - +23.1
     - -6.5 / +4.6
     - 952
   * - ECO, extracted
     - second, 1 h 26 min
     - fillers counted
     - +20.2
     - +3.0 / +4.7
     - 996
   * - ECO with the gate sized, extracted
     - third, 0 h 21 min after its start
     - fillers counted
     - +20.2
     - +3.1 / +4.7
     - 996

In the first pass, before the leaf buffers moved, global route and repair read setup
+19.8 ps and hold +1.0 ps at FF with 1,029 hold buffers, and detailed routing ended with
0 violations in 51 min before the clock slew check stopped the stage. In the second
pass detailed routing took 53 min 43 s at 8 threads and 23.8 GB at its peak. Global
route ended with no overflow in both passes. The ECO's own hold repair added 44 hold
buffers to the 952 of the repair after global route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Release 1.4 (run 24)
     - Release 1.5 (run 25)
   * - Setup, SS
     - +20.5 ps
     - +20.2 ps, u_loop_filter.shift_base[11] to u_loop_filter.gen_integrator[3].gen_present.integrator_q[22]
   * - Hold, SS / TT / FF
     - +15.7 / +8.0 / +3.0 ps
     - +10.4 / +6.9 / +3.1 ps, all scan hops (into the sum ring at SS, into the angle detector at TT and FF)
   * - Crossings between clk and axil_clk, timed with the 15 ps pin skew (flat row, a slice alone)
     - SS hold +31.6 / +50.4 ps, FF +10.6 / +4.8 ps
     - SS: clk to axil_clk setup +394.4, hold +24.1 ps; axil_clk to clk setup +266.4, hold +61.9 ps. FF: +553.0 / +7.4 and +502.7 / +7.6 ps
   * - Register clock pin slew, TT
     - 45.5 ps
     - 36.8 ps
   * - SRAM clock pin slew, TT (census)
     - 25.5 ps
     - 25.4 ps
   * - Register and SRAM clock pin slew, SS, tree stage (flow)
     - 47.2 and 36.4 ps
     - 42.1 and 36.2 ps
   * - Register clock skew
     - 42.0 ps
     - 36.7 ps
   * - Port register skew (limit 40.7 ps)
     - 18.8 ps
     - 18.8 ps (17.3 ps in the functional mode)
   * - Power, SS, workload run
     - 60.8 mW
     - 61.0 mW (internal 33.2, switching 8.2, leakage 1.6; clock 4.5; SRAMs 38.8 with the 3 mW each that the limits add)
   * - Static drop, VDD / VSS
     - 1.08 / 1.01%
     - 1.08 / 1.01%
   * - Hold delay cells and buffers (flow)
     - 929
     - 996
   * - Of them asked for by no check (census)
     - 257
     - 410
   * - Spare cells, area
     - 748 (88 scan flops), 98.5 um2
     - 748 (88 scan flops), 98.5 um2
   * - Farthest row site from a spare cluster
     - 19.50 um
     - 19.51 um
   * - Synthesized cells; registers
     - 57,875; 8,290
     - 57,534; 8,291
   * - Cell area; wire
     - 8,790 um2; 313.7 mm
     - 8,873 um2; 313.0 mm
   * - SLVT share (flow)
     - 0.7% (402 cells)
     - 0.8% (493 cells)
   * - Scan chains
     - 16, 533 to 546 flops, 284 on axil_clk
     - 16, 532 to 544 flops, 284 on axil_clk
   * - Coverage, lines / branches
     - 99.8 / 98.8%
     - 99.8 / 98.8%
   * - Flat row, SS: inside a slice setup / hold, hop hold aligned / skewed
     - +20.5 / +15.7, +129.5 / +79.5 ps
     - +20.2 / +10.4, +127.4 / +77.4 ps
   * - Flat row, FF: inside a slice setup / hold, hop hold aligned / skewed
     - +328.0 / +3.0, +57.8 / +7.8 ps
     - +330.5 / +3.1, +55.3 / +5.3 ps
   * - Views in a row, SS / FF worst hold
     - +181.2 / +88.2 ps
     - +177.5 / +84.2 ps

Power rose by 0.1 mW over release 1.4, with 67 more hold buffers and 91 more SLVT
cells; it stays 1.2 mW over the 59.8 mW that release 1.3 was held to. The register
clock skew fell from 42.0 to 36.7 ps and the worst register clock slew at TT from 45.5
to 36.8 ps. The leaf buffers that now stand at their registers are the likely cause,
which was not traced further. The worst hop keeps +5.3 ps of hold at FF with the full 50 ps of neighbour
skew (7.8 ps in release 1.4).

Hold census
-----------

``make hold-census`` on the sign-off database (excerpt):

.. code-block:: text

   hold_buffers: 996
   class        buffers  area_um2
   scan_input       185     18.88
   inverter         541     55.21
   other            177     18.06
   pair      worst_ps  timed asking buffers time_s
   func FF       3.07   1010    593     586     42
   asked_by         sta     mux
   both             586     447
   no pair          410     410
   clock     corner registers   min_ps   max_ps  mean_ps  skew_ps late_skew signoff_mean
   clk       SS          8091   244.79   281.47   262.69   36.680    40.559       262.69
   SRAM clock pin                                                 SS_ps     TT_ps     FF_ps   SS_slew   TT_slew   FF_slew
   gen_buffer[2].u_alignment_buffer.u_sram.u_macro/clk           216.16    162.44    131.82     36.70     25.42     19.59

The hold buffers asked for by no check rose from 257 to 410. Of them 259 stand ahead
of an inverter, 52 on scan inputs, 50 on SRAM inputs, 30 on flop D pins and 19 on
other gate inputs (mux view). The cause of the rise was not traced.

Not run
-------

The DRC deck ran on the windows that the sign-off command samples. The whole die was
not run. The bench simulates the eight-antenna build alone, so the mend is not
simulated with ``ANTENNAS`` = 6. The new bench rounds run the enabling strobe only,
with the combiner cleared again some 50 cycles before the next strobe, so a lag change
while the combiner runs is not covered by them.
