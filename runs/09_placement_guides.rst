Run 09: placement guides for the loop units
===========================================

In the routed design of run 08 the NCO bank and the loop filter sit in the
north-east, far from the derotator that the NCO feeds and from the sample pins
that feed the NCO. The specification plans the loop units at the west centre.
This run asked whether a region for them during global placement shortens the
wire and helps timing. It started from the scan database of run 08 (frozen RTL,
flow scripts of commit 1871a78) and reran global placement and placement on 4
threads, which took 6 minutes 16 seconds for the two stages.

How the guide was built
-----------------------

A throw-away script formed one group from the registers of ``u_sample_input``,
``u_nco_bank``, ``u_derotator``, ``u_pilot_correlator``, ``u_angle_detector`` and
``u_loop_filter``, the logic cells in their fan-in cones that no other register
reads, and the clock gates that drive only those registers. The region lay
between the two pairs of alignment buffers, sized for the group's cells at the
flow's density of 0.62, with a 5.4 um channel on the centre line left free for
the cascade input. It was removed right after ``global_placement``, so that the
placement stage and its buffers ran without it.

The global placer ignores the region type. Every region is a fence for its own
cells and is closed to all others, so a soft guide cannot be had from it. The
loop units are also far larger than the plan assumed.

.. code-block:: text

   loop guide: 4235 registers, 27653 cells, 3992.8 um2 in x 0.0-156.3, y 44.7-91.3
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.8600.
   [INFO GPL-1001] Global placement finished at iteration 413

The loop is 44% of the cell area, so its fence spans 156 of the 190 um of die
width. Inside it the placer laid the loop out in a line and stretched the link
with the fewest wires, which is the NCO's phase bus to the derotator. The NCO
bank settled at the east end of the fence, 117 um from the derotator instead of
183 um. The lanes lost the centre of the block, and lane 0's product path became
the worst path at 27.9 ps.

Results
-------

Distances are between the median positions of each unit's cells after global
placement. Loop nets are the nets whose pins all lie on loop cells. The trial
global route ran on ``place.odb`` with the flow's layer adjustment and found no
overflow in either case. The loop path slacks are the worst over all
registers of the two units, at SS with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 placement
     - Loop fence
   * - HPWL at the end of global placement (mm)
     - 205.8
     - 223.1
   * - HPWL of all signal nets after scan stitch (mm)
     - 216.8
     - 232.9
   * - HPWL of the loop nets (mm)
     - 66.2
     - 68.5
   * - NCO bank to derotator (um)
     - 183
     - 117
   * - Sample input to NCO bank (um)
     - 191
     - 138
   * - Setup WNS, clk at SS, placement (ps)
     - +84.2
     - +27.9
   * - Setup TNS, placement (ps)
     - 0
     - 0
   * - Hold, ideal clocks, clk at FF (ps)
     - -11.9
     - -14.3
   * - Trial global route wire (mm)
     - 357.3
     - 377.6
   * - Trial global route usage
     - 15.33%
     - 16.43%
   * - Setup WNS at trial global route (ps)
     - +62.7
     - +16.7
   * - NCO bank to derotator, slack at global route (ps)
     - +119.8
     - +46.7
   * - Sample input to NCO bank, slack at global route (ps)
     - +101.2
     - +123.7
   * - Loop filter to NCO bank, slack at global route (ps)
     - +268.0
     - +244.5
   * - Derotator to correlator, slack at global route (ps)
     - +95.3
     - +122.6

The fence made the wire longer by 6 to 8% and cost 56 ps of setup slack at
placement. The NCO link got shorter but lost 73 ps of slack at global route,
most likely because the loop cells were packed at 0.86. Hold with ideal clocks carries no weight before the tree.

A second, smaller fence
-----------------------

A fence for the sample input, the NCO bank, the derotator and the loop filter
alone (2,029 um2 of cells in x 0 to 79.4 um) stopped at once:

.. code-block:: text

   [ERROR GPL-0301] Utilization 145.216 % exceeds 100%.

In both attempts the placer charged the region with about 2,190 um2 of
unusable area that lies outside it. This is close to the area of the six soft
blockages in front of the SRAM pins (2,177 um2), which are the likely cause,
but we did not confirm it. Any fence smaller than about 5,000 um2 fails here
until that is resolved. The channels cannot be given up for it.

Decision
--------

The flow stays without placement regions. As placed, the paths between the
loop units have more than 90 ps of slack at global route, and the loop latency in cycles
does not depend on the distance. The specification's floorplan section now
describes the block as placed. Should the NCO path ever bind, a register on
the phase bus is cheaper than a fence, since the loop update path uses 28 of its 30
cycles.

Not run
-------

Clock tree, hold repair and detailed routing of the fenced placement, a
guide for the lanes and the reduction tree, and seeding the loop registers
before global placement. The fenced placement lost on every figure that
matters before the tree, so the later stages were not worth the time.
