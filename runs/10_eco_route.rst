Run 10: the ECO stage on the routed database of run 08
======================================================

The ECO stage of run 08 rerouted every net, and the one of run 07 crashed in
the detailed router. Both sessions had extracted the routed database
themselves before the edits. Extraction rewrites every wire of the database in
the session, and the router then took the whole design for unrouted (about a
million markers in its first pass). The stage now reads the SPEF that the
route stage wrote and never extracts before it writes its database. A pin
that the router reports without an access point (DRT-1231) has its net's
wires taken off too, and the route is tried again, at most three times.

This run applied the new stage to the routed database of run 08 in a scratch
folder, on 6 threads. It found the two hold misses of run 08 and mended them:

.. code-block:: text

   eco: worst setup slack 22.3 ps, worst hold slack -2.5 ps, 0 slew violations
   eco: 23 cells new, resized or moved; 43 nets to route
   [INFO DRT-0199]   Number of violations = 780.
   [INFO DRT-0199]   Number of violations = 706.
   [INFO DRT-0199]   Number of violations = 706.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 DRC markers left by the router, 43 nets routed

The first three passes of the router cover the whole die, so the stage took
48 minutes even for 43 nets. No pin lost its access point. Comparing the DEF
before and after, 388 nets had their wires changed: the 43 whose wires were
taken off, and neighbours that the router moved while it cleared its markers.
Every other net kept its wires.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extracted timing)
     - Run 08, routed
     - After the ECO
   * - Setup clk, SS, functional (ps)
     - +33.9
     - +34.8
   * - Hold clk, FF (ps)
     - -2.5
     - -0.1
   * - Router markers
     - 0
     - 0
   * - Nets with changed wires
     -
     - 388

The ECO repaired hold to 5 ps on the route stage's parasitics, but one of its
rerouted write data nets (``gen_bank[1].u_weight_bank.wdata_q[50]`` to its
SRAM) came out 5 ps below that once extracted again. The ECO's hold margin is
therefore 10 ps. This database was not signed off; it only showed that the
stage works, and its flow settings were changed afterwards.
