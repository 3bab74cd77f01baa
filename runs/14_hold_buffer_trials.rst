Run 14: where release 1.0's hold buffers go, and trials to need fewer
=====================================================================

Release 1.0 (run 13) ends with 5,316 hold buffers, 8.4% of its 62,928 placed
cells. We first measured them on run 13's final database, then tried two changes
on run 13's placement at the clock tree stage and at global route.

Census of release 1.0
---------------------

``make hold-census`` (``scripts/hold_census.tcl``) reads the final database with
the sign-off run's parasitics and power table. It times each mode at each corner
in a session of its own, so that its worst hold slacks equal sign-off's (+7.94,
+9.07 and +5.59 ps at SS, TT and FF). Excerpts from its report on run 13:

.. code-block:: text

   class        buffers  area_um2
   scan_input      2284    166.50
   hold_buffer     1801    131.29
   inverter         490     35.72
   sram_input       202     14.73
   flop_d           291     21.21
   other            248     18.08
   total           5316    387.54

   pair      worst_ps  timed asking buffers
   func FF       5.59   3625   1299    2790
   shift FF      5.59   3625   1299    2790

   asked_by         sta     mux
   func only          0     224
   shift only         0    1503
   both            2793    1066
   no pair         2523    2523

   chain flops  hops  leaf  gate later  max_ps mean_ps holds
   total  7854  7838  2529  3883  3862    24.1     2.1  3132

             count    int_mw switch_mw   leak_mw  total_mw
   hold       5316     0.289     0.157     0.044     0.490
   design   483030    33.121     7.799     1.851    42.771

A buffer is counted once, by the first class among its loads in the order of
the table. A string of hold buffers is asked for by a mode and corner when the
endpoint's hold slack less the string's delay is negative. This is an estimate,
since removing a string also changes the load at its driver. The timer checks
hold on both SI and D of an SDFH flop in both modes, because the cell's hold arcs
carry no condition on SE, so func and shift ask for the same strings. The ``mux``
column keeps the SI checks in shift and the D checks in func only. Every string
is asked for at FF if at all, and 2,523 buffers are asked for by no pair. Those
were placed by the clock tree stage and the route stage on estimated parasitics
and were not needed once extracted.

In shift mode at FF only a third of the chain hops (2,529 of 7,838) stay on one
clock leaf, and half of them (3,862) have a capture clock later than the launch
clock, by up to 24.1 ps. The SI nets carry 3,132 hold buffers. The hold buffers
take 0.49 mW at SS in the workload run (1.2% of the 42.8 mW that the sign-off
power computes before it adds 3 mW for each SRAM), of which 0.044 mW is
leakage. Recovering them therefore saves cells and area more than power.

Trials
------

Three variants ran the clock tree stage from run 13's placement, on 4 threads
each:

* **a**: the chains stitched again by clock leaf once the tree is built
  (``flow/restitch.tcl``), buffers for hold;
* **b**: the same stitch, and the kit's hold delay cells freed for the hold
  repair alone;
* **c**: the delay cells alone, on run 13's chains.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Run 13
     - a
     - b
     - c
   * - Hold endpoints to repair
     - 2,419
     - 898
     - 898
     - 2,419
   * - Hold buffers
     - 4,031
     - 2,049
     - 958
     - 2,422
   * - Cells
     - 61,639
     - 59,460
     - 58,369
     - 60,030
   * - Cell area (um2)
     - 8,811.4
     - 8,639.9
     - 8,588.3
     - 8,764.7
   * - Setup clk, SS (ps)
     - +11.4
     - +7.8
     - +7.9
     - +9.1
   * - Hold clk, FF (ps)
     - +4.1
     - +3.8
     - +5.0
     - +4.6

The stitch by leaf takes 61% fewer endpoints to repair, and in trial b only
205 delay cells drive a scan input, against 1,727 buffers in run 13. The repair
picked HB4xp67 for every cell (32 ps at FF, 0.102 um2, against 14 ps and
0.073 um2 for BUFx2), so strings collapsed to single cells: 12 delay cells drive
another in trial c, against 1,202 buffers in run 13. Trial a and trial b then
ran the route stage up to the repaired global route:

.. list-table::
   :header-rows: 1

   * - Global route, repaired
     - Run 13
     - a
     - b
   * - Hold buffers added by the route stage
     - 1,136
     - 645
     - 1
   * - Cells
     - 62,777
     - 60,111
     - 58,639
   * - Cell area (um2)
     - 8,894.6
     - 8,687.9
     - 8,616.5
   * - Setup clk, SS (ps)
     - +2.5
     - +0.7
     - +0.7
   * - Hold clk / axil_clk, FF (ps)
     - +6.7 / +7.0
     - +6.8 / +7.1
     - +7.0 / +7.7
   * - Wire, global route (first pass)
     - 388.9 mm
     - 397.3 mm
     - 394.3 mm
   * - Overflow
     - 0
     - 0
     - 0

The delay cells repair the route stage's hold with almost no new cell, and
trial b stays 4,138 cells and 278 um2 below run 13, with hold met to the route
stage's margin and no overflow. Its first global route is 1.4% longer, because
the new chains no longer follow the placement that the first stitch shaped.
Setup at global route is 1.8 ps below run 13's, which ended 22 ps better once
routed and extracted.

In trial b the route stage's repair found 265 endpoints under its margin and
inserted one cell. We take this to mean that HB4xp67, with 55 ps at SS, found too
little setup slack on most of them. The flow therefore runs a second pass with
buffers after the delay cells, which changes nothing where the first pass was
enough.

Both changes go into the flow for release 1.1, with the frozen outline written
into the floorplan settings. The floorplan stage was seen to stop on a bad
outline: with the die narrowed to 169.344 um it reported that the synthesized
netlist fills 51.75% of the frozen core, and exited with an error.

Not done here: no trial reached detailed route, and the power of the trials
was not computed. The census was checked once on a bad input, a power table
with a garbled number, and stopped with an error naming the line.
