Run 21: a metal-only change tried on the 1.3 base
=================================================

Run 21 tries the metal-only ECO stage on the final database of run 20 (release 1.3),
in a checkout of 23441a0 with a build folder of its own:

.. code-block:: text

   make metal-eco ECO_BASE=<run 20's build/flow> ECO_THREADS=4
   make eco-signoff ECO_BASE=<run 20's build/flow> THREADS=6 SIGNOFF_FLAGS=--record

The trial keeps the function. It takes the first spare buffer, in the cluster of the
AXI4-Lite slave, off its tie and puts it between a hold buffer and its load, on a net
with 497.6 ps of setup slack at SS and 45.7 ps of hold slack at FF. Three nets are
touched: the net it joins, its new output net and the cluster's tie net, which loses a
pin. Every other net, the clock nets first, is held as special wiring while those three
are routed.

.. code-block:: text

   trial_change: spare_axil_slave_buf2/A taken off spare_axil_slave_low
   trial_change: spare_axil_slave_buf2 put into net3817 before _075603_/A, 0.6 um away
   route_touched: 58552 nets held with 1140453 shapes, 3 nets to route
   route_touched: 0 DRC markers left by the router
   check_metal_eco: 486567 cells, 3 touched nets, 2 of them with new wires, 0 other nets with new wires
   check_metal_eco: PASS
   eco TT: 7948 register clock pins, worst 37.7 ps at u_lag_delay.gen_slot[3].odd_word[37]$_DFF_P_/CLK
   eco TT: 6 SRAM clock pins, worst 25.7 ps at gen_buffer[0].u_alignment_buffer.u_sram.u_macro/clk

The stage took about 8 minutes at 4 threads.

Sign-off
--------

``signoff/valleybrook_eco.toml`` has the base's limits, modes and entries, its files in
the trial's folder and a ``[frozen]`` table that starts from the copied base database.
It gave SIGNOFF PASS with ``--record`` (29 passed), and its rows are in
``runs/signoff.csv`` under ``valleybrook_eco``.

.. list-table::
   :header-rows: 1

   * - ``[frozen]`` figure or item
     - Trial
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 3 (the three touched nets)
   * - base_layers, pins, pin_order, outline, clock_tree
     - 0 changes each
   * - Setup SS, hold FF
     - +20.3 ps, +3.0 ps (the base's worst paths)
   * - Register clock pin slew TT, port register skew
     - 37.7 ps, 28.9 ps
   * - Power, SS, workload run
     - 59.6 mW
   * - Wire
     - 303.9 mm (one more um than the base)

Not run
-------

The hand-off views were not written from the ECO's database, since the view rules read
the base's folder. The trial is not a release, and the base's views stand.
