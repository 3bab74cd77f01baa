Run 18: SRAM clock buffers, the setup loss and the spare cells, tried on run 17's netlist
=========================================================================================

Run 18 is a set of trials ahead of release 1.3. Clean checkouts of 628acd3 (release 1.2)
and 0378e27 (release 1.1) were built again with 8 flow threads, and their databases
served as starting points. Each trial ran one stage at 4 threads from a copy of those
databases, so its figures compare with the rebuilt stage and not with runs 16 and 17.

SRAM clock pins
---------------

In run 17 each SRAM clock buffer sat beside the nearest sink of its tree net, up to
40 um from the SRAM, and the pin of gen_buffer[2] read 66.3 ps at TT. Three layouts of
the memory clock were tried at the tree stage on run 17's placed database.

.. list-table::
   :header-rows: 1

   * - Tree stage (placement estimates)
     - Run 17 rebuilt
     - One buffer at the pin
     - Tap and driver, BUFx8 tap
     - Tap and driver, BUFx12 tap
   * - Worst SRAM clock pin slew, SS
     - not reported
     - 37.5 ps
     - stopped
     - 36.5 ps
   * - Register skew ``clk``, SS / FF
     - 51.7 / 24.8 ps
     - 54.7 / 32.6 ps
     - stopped
     - 51.7 / 23.4 ps
   * - Setup ``clk`` SS after the stage's repair to 0 ps
     - +13.8 ps
     - +6.6 ps
     - stopped
     - +0.6 ps

With one buffer at the pin, the long wire hung on level-one trunks, which then drove
31 fF, and the registers below them were clocked later. With a BUFx8 tap the lead loop
did not settle in six passes, because each tap was placed at the nearest sink of its
net, which could be another SRAM's tap. A BUFx12 tap placed beside tree buffers only
settled in four passes. That layout is the one kept.

.. code-block:: text

   memory clock pass 4, gen_buffer\[3\].u_alignment_buffer.u_sram.u_macro: 268.5 ps, earliest feeding flop 312.3 ps, from clknet_1_0_0_clk_regs
   SRAM clock pin slew, SS: worst 36.5 ps at gen_buffer[0].u_alignment_buffer.u_sram.u_macro/clk; 0 pins over 60 ps

Setup at SS
-----------

The tree-stage setup of the kept layout fell from +13.8 to +0.6 ps on the same worst
path, from ``u_nco_bank.snap_phase[3]`` to ``u_nco_bank.nco_theta[9]``. Its launch
clock is the same (332.6 ps), but the capture clock came 17 ps earlier (282.1 against
299.4 ps). In run 17 the SRAM buffers' wires loaded ``clkbuf_1_0_0_clk_regs`` (31.0 fF
against 15.4) and ``clkbuf_2_0_0_clk_regs`` (19.5 fF against 13.7), which delayed the
NCO bank's capture flops by chance. Both figures sit within 1 ps of what the repair
aimed at, because every stage repaired setup to 0 ps on its own estimates.

Run 16's sign-off paths show the same thing. ``scripts/worst_paths.tcl`` with run 16's
final database and sign-off's SS parasitics gives sign-off's +16.06 ps, and the 20
worst paths on ``clk`` (``scripts/path_summary.py``, wire is the sum of net delays):

.. code-block:: text

     slack  launch capture cell SLVT   wire endpoint
      16.1   318.3   273.6   17   13   32.2 u_nco_bank.nco_theta[9]$_DFF_P_
      31.4   310.8   255.6   16   10   19.1 u_pilot_correlator.accumulate_term_q[16]$_DFF_P_
      39.7   305.5   274.4   12    1  100.6 u_derotator.table_sine[0]$_DFF_P_
      40.5   310.8   255.6   16   10   19.3 u_pilot_correlator.accumulate_term_q[17]$_DFF_P_
      40.8   295.6   260.3   15    5   16.6 gen_lane[7].u_combiner_lane.sum_i_q[12]$_DFF_P_

One path stands alone, 15 ps below the next, with 45 ps of clock skew against it. Its
slack after extraction followed the capture clock and the parasitics, not the repair.

The trials settle the fix. The same tree with the scan flops free to change size still
ended at +0.6 ps, since the repair stops at its margin. With a setup margin of 20 ps
the stage ended at +26.8 ps, with 19 Vt swaps, two upsized cells and one buffer. The
flow now repairs setup to 20 ps at the tree stage, after global route and in the ECO,
and hold repair may not take a path below that margin. Global route of the spared tree
database (below) then ended at +20.2 ps setup and +2.1 ps hold at FF with 883 delay
cells, where run 17's global route ended at +2.5 ps and +2.1 ps with 967.

The Vt recovery with its fixed floor of 20 ps ran on run 16's routed database. No path
below the floor held a candidate, and no cell returned.

.. code-block:: text

   eco: worst setup slack 16.1 ps, worst hold slack -2.1 ps, 0 slew violations
   eco: Vt recovery round 1, 0 cells back to SLVT
   eco: Vt recovery, 5117 of 5573 SLVT cells to LVT, leakage at SS 1.750 to 1.490 mW, setup 16.1 to 16.1 ps, hold -2.1 to -2.0 ps

Spare cells
-----------

The spare cells were created after global placement of run 17's netlist, and the
placement and tree stages ran on them. Global placement itself was unchanged (the same
final HPWL). Flow reports, placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 rebuilt
     - With spares
   * - Placement setup ``clk`` SS
     - +58.5 ps
     - +56.1 ps
   * - Tree stage, worst register clock pin, SS
     - 36.1 ps
     - 50.4 ps
   * - Tree stage, ``clk`` skew SS
     - 51.7 ps
     - 58.2 ps
   * - Tree stage, worst port register against the mean (limit 40.7 ps)
     - 24.7 ps
     - 34.7 ps
   * - Clock power, SS, default activity
     - 6.20 mW
     - 6.40 mW

The idle-buffer sweep of the restitch would have deleted every spare buffer and
inverter, and now passes them by name. The hold repair stopped with RSZ-3009 on short
paths into a spare flop's scan input once the flops were dont_touch, so it frees them
for its own run, and the stage's spare check follows it.

Not run
-------

Run 17's routed and final databases were not rebuilt in time for this record: the
first route was stopped by the memory limit while three routes ran side by side. Its
20 worst paths at sign-off are therefore not beside run 16's here.
