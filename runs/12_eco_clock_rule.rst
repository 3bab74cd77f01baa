Run 12: the ECO stage on the routed database of run 11
======================================================

Run 11's ECO asked for 1,137 hold buffers, stopped four times on pins without
an access point (DRT-1231), and its fallback, a route of every signal net,
stalled at 892 markers. This run found the cause of the markers, cut the edit
to what the goal needs, and ran the stage twice on run 11's routed database,
each time on 8 threads: first in the build folder, then in a scratch folder
with its own copy of the routed database. Both ended with no router marker on
their first attempt.

The markers
-----------

Of run 11's 892 markers, 571 were M1 and M2 spacing between a clock net and a
rail:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_0_u_derotator.round_clk net:VSS
           bbox = (42.1380, 50.7330) - (42.1740, 50.7510) on Layer M1

The nets named are the 232 root nets of the clock tree, which carry the tree
builder's double-spacing rule. Their pin vias are kept in the database as
tapered, on the default rule (the route stage's DEF writes ``TAPER`` on them),
but the router reading the routed database back judged those vias by the
double spacing against the rails. Run 10's ECO had 266 spacing markers on M1
and 440 on M2 in its first pass (their nets were not listed), which the router
cleared only in its fourth pass, after three passes over the whole die. The
route stage that drew the vias had left none. Why the router
ignores the taper on reading back was not found.

The stage now takes the spacing rule off every net before the detailed route.
No clock net is unrouted by the ECO, the sign-off deck has no such rule, and a
wire that the router leaves in place keeps the spacing that it was drawn with.

The edit
--------

Extraction of run 11 read the hold slack at FF of 71 endpoints below 5 ps, 290
below 7 ps and 1,116 below 10 ps, so the 10 ps margin of run 11 asked for 1,137
hold buffers. The 46 pins over the slew limit lay on two nets: ``net1701``, a
BUFx10 driving 132 loads across 19 x 25 um with 141 ps of wire delay to its far
end, and an SRAM write data input at the end of an 80 um net from an INVx1. The
margin is now 6 ps. The repair at that margin, on the extracted parasitics,
was the same in both runs:

.. code-block:: text

   eco: worst setup slack 27.8 ps, worst hold slack -4.3 ps, 46 slew violations
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 148 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 149 hold buffers.

The two routes
--------------

The first route also took the wires off every net on a cell within 0.5 um of a
changed cell, as run 11's last ECO did. The second took them off the touched
nets alone: those of new, resized or moved cells and those whose pins changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Cells new, resized or moved
     - 152
     - 152
   * - Nets unrouted (151 of them new)
     - 2,723
     - 302
   * - Router markers, pass by pass
     - 4,248, 266, 106, 0
     - 229, 24, 34, 7, 7, 0
   * - Detailed route
     - 11 min 19 s
     - 11 min 46 s
   * - Existing nets with changed wires (from the DEFs)
     - 1,883
     - 174
   * - Setup clk, SS (extracted, flow's timer)
     - +26.1 ps
     - +24.5 ps
   * - Hold clk, FF
     - +5.6 ps
     - +5.9 ps
   * - Hold axil_clk, FF
     - +6.0 ps
     - +5.6 ps

Of the 174 existing nets whose wires changed in the second route, 151 had been
unrouted by the stage and 23 were moved by the router while it cleared its
markers. Two of those 23 are leaf clock nets of the lag delay. The 232 root
clock nets also differ in the DEF by the ``TAPER`` keyword, which they lose
with the rule. ``scripts/route_changes.py`` ignores that keyword, since no
shape moves. Neither route stopped on a pin without an access point, so the
retry on DRT-1231 (a pin's net and the nets within 1 um of it are unrouted,
then the route runs again, at most five times) was not exercised here.

The second way is kept, since it leaves every net but the touched ones and 23
others as they were, as the stage is meant to.

Sign-off of the first route
---------------------------

The database of the first route, with its GDS, was signed off on 6 threads
(16 minutes). Every check passed but three: slack and electrical failed only
because their pending rows no longer had anything to hold, and the record
still held run 08's cell area.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 322 s
           fail pending/slew/func/SS: nothing fails under the pending row valleybrook:electrical:slew/func/SS: remove the row
   FAIL  slack        48 of 52 items passed, 327 s
           fail pending/hold/func/SS: nothing fails under the pending row valleybrook:slack:hold/func/SS: remove the row
   OPEN  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 8906, recorded as 9145.5 (within 183)
   figures: ... setup_slack_ns=0.026099 hold_slack_ns=0.005554 ... power_mw=60.768 ...

The pending rows were removed. The release run rebuilds the block from an
empty ``build/`` with the stage as committed (the second way) and records its
figures.
