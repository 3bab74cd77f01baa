Run 11: the block rebuilt from synthesis, its ECO, and sign-off
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty ``build/`` on 8 flow
threads, with the RTL of commit 2d915b7 (registers written as synthesis keeps
them) and these flow changes:

* The clock tree stage hangs each SRAM's clock buffer on the register tree a
  level at a time until the SRAM is clocked 20 ps ahead of the earliest flop
  that feeds it, at SS. In run 08 each SRAM was clocked from the leaf level
  beside its nearest register and arrived after those flops.
* The route stage repairs hold with 7 ps to spare in place of 15, and gives the
  SRAM clock pins alone 17 ps more hold uncertainty for that repair.
* The ECO stage reads the route stage's SPEF and mends what is left on the
  routed database (run 10).

Synthesis gave 57,313 cells and 11,744 um2. Global routing had no overflow,
and detailed routing ended with no marker after 55 minutes.

SRAM clocks and hold buffers
----------------------------

The clock tree stage moved the SRAM buffers up four levels. The first climb
stopped level with the flops, and each later climb made the flops that feed
the SRAM a little later as well, since the new branch loads a trunk. The mean
insertion delay of ``clk`` grew to 335 ps at SS.

.. code-block:: text

   memory clock pass 0, gen_bank\[0\].u_weight_bank.u_sram.u_macro: 333.2 ps, earliest feeding flop 300.6 ps, from clknet_5_15__leaf_clk_regs
   memory clock pass 1, gen_bank\[0\].u_weight_bank.u_sram.u_macro: 302.1 ps, earliest feeding flop 300.6 ps, from clknet_4_7_0_clk_regs
   memory clock pass 2, gen_bank\[0\].u_weight_bank.u_sram.u_macro: 289.7 ps, earliest feeding flop 323.4 ps, from clknet_2_1_0_clk_regs

Each SRAM's clock against the earliest of its 74 feeding flops, with the
extracted parasitics of the route stage (a positive lead means the SRAM is
clocked first):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Run 08, SS
     - Run 08, FF
     - Run 11, SS
     - Run 11, FF
   * - weight bank 0
     - -24.9 ps
     - -12.8 ps
     - +31.3 ps
     - +11.2 ps
   * - weight bank 1
     - -23.0 ps
     - -14.0 ps
     - +34.1 ps
     - +13.3 ps
   * - alignment buffer 0
     - -34.1 ps
     - -18.6 ps
     - +58.1 ps
     - +22.8 ps
   * - alignment buffer 1
     - -32.3 ps
     - -17.0 ps
     - +54.3 ps
     - +19.8 ps
   * - alignment buffer 2
     - -29.5 ps
     - -22.2 ps
     - +71.1 ps
     - +19.6 ps
   * - alignment buffer 3
     - -26.6 ps
     - -13.7 ps
     - +42.1 ps
     - +13.8 ps

The paths into and out of the SRAMs, functional mode, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 11
   * - Read setup from the SRAMs, SS
     - +330.1 to +489.2 ps
     - +428.3 to +514.1 ps
   * - Write setup into the SRAMs, SS
     - +434.3 to +458.9 ps
     - +358.3 to +446.5 ps
   * - Hold at the SRAM inputs, FF
     - -2.5 to +17.5 ps
     - +14.3 to +23.6 ps

Hold buffers in the routed database, counted by the pin that each one drives:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Run 08
     - Run 11
   * - Inserted by the clock tree stage
     - 4,649
     - 4,031
   * - Inserted at global route
     - 3,938
     - 1,136
   * - Total
     - 8,587
     - 5,167
   * - driving a scan input (SI)
     - 3,590
     - 2,120
   * - driving another hold buffer
     - 3,279
     - 1,775
   * - driving an inverter
     - 715
     - 550
   * - driving an SRAM input
     - 340
     - 202

Most hold buffers sit on the scan shift paths, whose flops are stitched by
location before the tree is built, so neighbours in a chain can hang on
different leaves. Run 08's count for the clock tree stage is its total less
what its route stage reported.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing)
     - Global route, repaired
     - Routed, extracted
   * - Setup clk, SS, functional
     - +2.5 ps
     - +27.8 ps
   * - Hold clk, FF
     - +6.7 ps
     - -2.7 ps
   * - Hold axil_clk, SS
     - +18.4 ps
     - -4.3 ps
   * - Wire
     - 388.9 mm (estimate)
     - 296.1 mm

Extraction read hold up to 10 ps below the global route's estimate, on the
read data of the AXI4-Lite front end (``u_status_registers.rsp_rdata`` to
``u_axil_slave.s_axil_rdata``) and in the angle detector, and 46 nets over the
slew limit, so the ECO stage had work to do:

.. code-block:: text

   eco: worst setup slack 27.8 ps, worst hold slack -4.3 ps, 46 slew violations
   eco: 1140 cells new, resized or moved; 2265 nets to route

Its detailed route stopped three times, each time about 25 to 35 minutes in,
at the start of the router's third pass, on a pin of another net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pilot_correlator.gen_sum\[1\].gen_present.sum_q_q\[13\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_pilot_correlator.gen_sum\[2\].gen_present.sum_q_q\[13\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_nco_bank.snap_freq\[5\]$_DFF_P_/SE does not have access point

The stage took the wires off each such pin's net and started again, and gave
up after the third stop. The stage was then changed to take the wires off the
nets of every cell within 0.5 um of a changed cell as well (11,137 more nets),
and to route every signal net along its kept guide after a first stop. Its
rerun stopped once more, on a scan enable pin that no changed cell touches:

.. code-block:: text

   eco: 1140 cells new, resized or moved; 13402 nets to route, 11137 of them beside those cells
   [ERROR DRT-1231] Pin gen_buffer\[0\].u_alignment_buffer.read_q\[7\]$_DFF_P_/SE does not have access point
   eco: gen_buffer\[0\].u_alignment_buffer.read_q\[7\]$_DFF_P_/SE has no access point, every signal net is routed again

Three of the four pins are scan enable pins. The net of the second,
``net219``, has the kind of name that OpenROAD's repair gives a net it makes;
which stage made it was not checked. The incremental route that kept every other wire in run 10 (23
changed cells) does not hold on an ECO of this size, so this ECO routes the
whole design again on the placement that it mended.

The full route along the kept guides did not converge either. It went from
16,146 markers to 892 in five passes and stayed there for the other eleven,
mostly M1 and M2 spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 892.
   Viol/Layer          M1     M2     M3     V3     M4     V5
   Metal Spacing      243    416     46      0      0      0
   eolKeepOut           0     75     20      0      6      0
   eco: 892 DRC markers left by the router, 63798 nets routed
   Error: eco.tcl, 180 eco: the router left 892 markers

The route stage's own detailed route of the same placement before the ECO
ended clean, and run 10's ECO of 23 cells cleared the same kind of M1 and M2
spacing markers in its fourth pass. Why the markers stay after 1,140 edits
was not found before the session ended. The ECO therefore wrote no final
database, and ``make`` stops there.

Sign-off of the routed database
-------------------------------

The routed database of the route stage (before the ECO) was copied by hand to
``final.odb`` and ``final.def``, its GDS streamed with the flow's command, and
the full sign-off run on 14 threads in 8 minutes:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 46 pins over; worst _071860_/A2 0.346 ns (at most 0.32)
   FAIL  slack        44 of 48 items passed
           fail hold/func/SS: -0.004258 ns (at least 0), u_status_registers.rsp_rdata[0]$_DFF_P_/QN
           to u_axil_slave.s_axil_rdata[0]$_DFF_P_/D; 2 of 16263 endpoints miss
           fail hold/func/FF: -0.000276 ns (at least 0), u_angle_detector.gen_stage[6].tag_q[0]$_DFF_P_/QN
           to u_angle_detector.gen_stage[7].tag_q[0]$_DFF_P_/D; 2 of 16263 endpoints miss
   PASS  rtl          7 of 7 items passed
   FAIL  record       16 of 17 items passed
           fail cell_area_um2: 8894.6, recorded as 9145.5 (within 183)
   SIGNOFF FAIL valleybrook (not signed off): 26 passed; failed: slack, electrical, record

The own checks passed on the same database: reserved M7 tracks, SLVT at 8.9%
of the cells, the floorplan and scan targets, a shift through all 16 chains,
and the four-state reset simulation of its netlist. The hand-off views and the
checks on them were not run for this database.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 08
     - Run 11, before the ECO
   * - Setup slack, SS (both modes)
     - +33.9 ps
     - +27.8 ps
   * - Hold slack, SS / FF
     - +26.2 ps / -2.5 ps
     - -4.3 ps / -0.3 ps
   * - Pins over the slew limit
     - 0
     - 46
   * - Registers the rtl check cannot pair or prove
     - 382
     - 0
   * - Placed cells, cell area
     - 66,075, 9,145 um2
     - 62,777, 8,895 um2
   * - Wire
     - 294 mm
     - 296 mm
   * - Power at SS (workload run)
     - 60.6 mW
     - 60.8 mW
   * - Static drop
     - 1.08% (6.8 mV)
     - 1.08% (6.8 mV)

Not checked: this database is not what ``make`` builds, since the ECO stage
fails on it. The DRC deck ran on the windows that sign-off samples.
