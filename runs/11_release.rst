Run 11: the block rebuilt from synthesis and signed off
=======================================================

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
