Run 15: release 1.1 candidate, one clock pin over the slew bar
==============================================================

A clean clone of commit 11bafbc, with ``build/`` a link to an empty folder, ran

.. code-block:: text

   make signoff THREADS=14 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It holds the stitch by clock leaf after the tree, the hold delay cells and the
frozen outline of run 14. The flow, the views and the own checks ran through in
about 95 minutes, and the sign-off failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 70.765 ps (at most 60), u_sample_input.sample_antenna[2]$_DFF_P_/CLK; 1 of 7862 pins over
   SIGNOFF FAIL valleybrook (not signed off): 27 passed; failed: clocks

Cause
-----

The pin is one of the ten sinks of the leaf ``clknet_2_1__leaf_u_sample_input.sample_clk``,
behind the clock gate of the sample input registers. Its BUFx12 driver stands at
(20.8, 79.4) um and its sinks spread from x = 2.9 to 82.0 um, so the far sink hangs
92 um of wire away and reads 78.7 ps of slew at SS. The next worst register clock
pin reads 52.6 ps at SS. Run 13 had a leaf of the same shape and passed with 54.4 ps
at TT, which left little margin. The flow never timed clock slew against the 60 ps
that sign-off asks at TT, so nothing caught it.

The placement differs from run 13's. With the outline written as a literal, the
scan ports of chains 2, 4, 8 and 14 fall one M5 track (48 nm) east of their place
in run 13, because their track is rounded from a value that lies on a half, and
global placement then takes another course. The ports stay at the middle of their
sixteenth of the south edge.

Fix
---

The ECO stage now lists the register clock pins over 60 ps of slew at SS (about
54 ps at TT) and gives each leaf with such a pin a second driver of the same
cell, fed from the same net and placed among the sinks that lie nearer the slow
pin than the old driver (commit 950e75e). Those sinks keep about the same clock
arrival, so the port register skew is not disturbed. Run 16 starts from this
run's routed database.

Figures
-------

Every other check passed, so the figures of this run stand beside release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 13 (release 1.0)
     - Run 15
   * - Hold buffers in the final database (flow)
     - 5,316
     - 1,184
   * - Placed cells
     - 62,928
     - 58,613
   * - Cell area
     - 8,906 um2
     - 8,610 um2
   * - Power at SS, workload run
     - 60.8 mW
     - 60.0 mW
   * - Setup slack, SS, functional
     - +24.5 ps
     - +16.1 ps
   * - Hold slack, SS / TT / FF
     - +7.9 / +9.1 / +5.6 ps
     - +15.7 / +11.7 / +6.1 ps
   * - Clock skew, port register skew
     - 45.8 ps, 23.3 ps
     - 48.3 ps, 18.3 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 54.4 ps
     - 70.8 ps (fails)
   * - Wire
     - 296.2 mm
     - 300.7 mm
   * - Static drop, VDD / VSS
     - 1.08% / 1.01%
     - 1.08% / 1.01%

The clock tree stage inserted 951 hold delay cells and no buffer, and the route
stage 223 delay cells. The router ended with no marker. The ECO found hold at
-2.1 ps and setup at +16.1 ps on extracted parasitics and added 10 delay cells,
routing 23 nets, with 0 markers on its first attempt.

Not done in this run: the hold-buffer census of the final database, which needs a
sign-off run that passes.
