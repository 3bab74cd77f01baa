Integration notes
=================

A receive chain places eight ``valleybrook`` slices in a row, west to east. Each slice
adds its own eight beams to the partial sums that arrive on ``cas_in_*`` at its west
edge and passes them on through ``cas_out_*`` at its east edge, so the last slice
delivers the beams of all 64 antennas. These notes cover what the chain's owner needs
to place, clock, power and bring up the slices. Behaviour is in the specification and
the ports and registers in the interface specification.

These notes describe release 1.5, laid out by the full flow from ``rtl/``. Every figure
names the run that made it.

Views
-----

``make views`` builds the hand-off views from the final database
(``build/flow/final.odb``) into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``valleybrook.gds``
     - KLayout, from the final DEF and the kit's cell layouts (``flow/gds.py``)
   * - abstract
     - ``valleybrook.lef``
     - ``write_abstract_lef``, with the obstructions rebuilt (``flow/views.tcl``)
   * - timing, SS and FF
     - ``valleybrook_ss.lib``, ``valleybrook_ff.lib``
     - ``write_timing_model`` on extracted parasitics, one OpenROAD session a corner
       (``flow/view_timing.tcl``)
   * - netlist
     - ``valleybrook.v``
     - ``write_verilog``, without taps and fillers
   * - parasitics
     - ``valleybrook_ss.spef``, ``valleybrook_ff.spef``
     - ``extract_parasitics`` in the same sessions as the timing views
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of ``constraints/``

Each timing view is written in a session that loads only its own corner, because with
both corners loaded the FF view takes the SS clock-to-output delays and hides hold
misses at the top. The views are also written from the functional SDC without its
driving cell on ``clk`` and ``axil_clk``, since ``write_timing_model`` would otherwise
count that cell (about 25 ps) into every arc.

Note that the kit has a single extraction rule file, so the two SPEF files carry the
same RC. The fakeram_256x64 has no layout in the kit and stays an empty cell in the
GDS, so a top's GDS merge must allow it.

The abstract keeps each pin reachable. ``write_abstract_lef`` covers every occupied
layer with a single die-sized obstruction, pins included. We replace it on each layer
by the die less every pin shape bloated by one pitch. On M7 the obstruction covers
only the block's own tracks (see `Placement`_). VDD and VSS are pins on the 18 M9
straps of each net, which run north to south and stop 0.531 um short of the north and
south edges, so the top joins them from above.

Checks of the views
-------------------

Two make targets read ``build/views`` alone, whatever run made it:

- ``make check-views`` holds the views to each other: the outline, the pin names,
  shapes and layers of the LEF against the GDS, the M9 straps against the VDD and VSS
  pins, no obstruction over a pin on its own layer, every reserved M7 track clear in
  the LEF and in the whole GDS hierarchy, and the pin lists of both Liberty views and
  the netlist against the LEF.
- ``make top-check`` builds the row as the chain's owner would. It places eight
  instances of the LEF by the rule below, joins the cascade and the clocks, runs the
  reserved track check over the whole row, and times every hop between neighbours at
  SS and at FF, one Liberty view a session, with the top's wire estimate.
  It then times the row flat from eight copies of the netlist, each with its SPEF, at
  SS and FF, with the clocks aligned and with the neighbour skew allowed below.

``make check-views-bad`` and ``make top-check-bad`` run them on bad inputs (a LEF with
six planted faults, a slice off the 0.192 um grid, an M7 obstruction on a reserved
track, a 600 um gap in the cascade, a neighbour clocked 200 ps late in the flat row,
and in the flat row at FF ``axil_clk`` 60 ps late at slice 3 and 60 ps early at slice 5),
each of which must fail on its own fault.
``make own-checks`` runs all four.

On the views of run 25 (release 1.5) both checks pass. The reserved track check over the row reads
7,920 M7 obstructions (990 a slice) and finds none within 48 nm of any of the 8,370
reserved tracks of the row.

Placement
---------

The die is 190.080 x 136.080 um. Place every slice unmirrored in x (orientation R0 or
MX) with its origin at an x that is a multiple of 0.192 um on the top's own M7 grid,
which must have its first track at x = 0.016 um. The die width is 990 times 0.192 um,
so the rule holds for any number of slices. Every third M7 track of the top, counted
from that first track, then falls on a reserved track of each slice, and the block
draws nothing within 48 nm of it. A slice moved by a single placement site (0.054 um)
puts 990 obstruction stripes on the top's reserved tracks.

The slices cannot abut. In the LEF of runs 16, 17, 24 and 25, ``cas_out_*`` lie between y = 65.4 and
70.7 um on the east edge and ``cas_in_*`` between 63.3 and 71.6 um on the west edge,
so the cascade pins do not line up across a boundary. The sample stream pins
(``s_axis_*``) are on the west edge as well, between y = 63.7 and 72.1 um among the
cascade inputs, and against an abutted neighbour the top could not reach them either.
The row therefore needs a routing channel between neighbours for both the cascade and
the sample stream. ``make top-check`` uses 9.6 um, which puts slice k at
x = 9.6 + 199.68 k um.

Cascade timing
--------------

Every hop from slice k to slice k+1 is a register-to-register path. ``cas_out_*``
leave a register at the east edge, and ``cas_in_*`` enter one at the west edge, so the
hold slack of a hop depends on when the top's tree delivers ``clk`` to the two slices.
The top's tree must keep the ``clk`` pins of any two neighbours within 50 ps of each
other, either way. Within one slice, ``axil_clk`` may reach its pin up to 15 ps before
or after ``clk`` (Clocks, below).

``make top-check`` first times the hops from the Liberty views, with the clock at
every slice's ``clk`` pin at the same time. The figures of run 25 are the same on all
seven hops:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
   * - SS
     - +443.9 ps
     - +177.5 ps
   * - FF
     - +613.8 ps
     - +84.2 ps

It then times the whole row flat in sta (``scripts/top_flat.tcl``), one session a
corner, from eight copies of the final netlist, each with the block's SPEF of that
corner. Each hop is a straight 9.6 um wire across the channel at the platform's wire
estimate. The constraints are the block's functional mode: propagated clocks driven by
a BUFx8 at each clock port, 25 ps of setup and 8 ps of hold uncertainty (40 ps and
23 ps between ``clk`` and ``axil_clk`` of a slice, for their pin skew), 5% OCV on
cells and nets and 10% on the SRAM, and ``scan_en`` and ``test_mode`` held at 0. Each
slice has separate clocks on separate row ports, each with a driving cell, so that a
source latency can move one slice against its neighbours while the hops are still
timed as synchronous paths. The row is timed once with the clocks aligned and once
with every odd slice 50 ps late. In the skewed case the hop into a late slice loses 50
ps of hold and the hop out of it 50 ps of setup, so both signs of the budget are
timed. The worst slacks, from the views of run 25 (release 1.5), are below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clocks
     - Setup inside a slice
     - Hold inside a slice
     - Setup across a hop
     - Hold across a hop
   * - SS
     - aligned
     - +20.2 ps
     - +10.4 ps
     - +407.6 ps
     - +127.4 ps
   * - SS
     - 50 ps skew
     - +20.2 ps
     - +10.4 ps
     - +357.6 ps
     - +77.4 ps
   * - FF
     - aligned
     - +330.5 ps
     - +3.1 ps
     - +593.9 ps
     - +55.3 ps
   * - FF
     - 50 ps skew
     - +330.5 ps
     - +3.1 ps
     - +543.9 ps
     - +5.3 ps

Plan with the flat figures. At FF the flat hop holds 28.9 ps less than the views give
(29.7 ps with the views of run 20). In the flat path of run 16 the launching slice's
tree reached the ``cas_out`` register at 157.3 ps, derated early, and the capturing
slice's tree reached the ``cas_in`` register at 189.6 ps, derated late, and two
slices' trees share no path that would take the difference back. With the full 50 ps
of skew a hop keeps 5.3 ps of hold at FF (7.8 ps in release 1.4). A neighbour clocked 200 ps late fails its
hop by 144.7 ps at FF, as ``make top-check-bad`` shows.

A slice alone, timed with the same constraints, gives the same hold as inside the row,
which is also the hold of the block's sign-off of run 25 (+10.4 ps at SS and +3.1 ps
at FF). Flat minus alone is therefore 0.0 ps at SS and FF, as it was on the views of
runs 16, 17, 20 and 24, and none of the 136,672 endpoints compared loses hold in the row. The block's
flow aims at 2 ps of hold at FF for that reason, where it kept 5 ps for the top before. Each slice's clock enters as in the block's own
timing, and the only nets that change are those of the cascade, whose endpoints are
the hops themselves.

Only ``clk``, ``axil_clk``, ``scan_en`` and ``test_mode`` are ports of the row. The
other slice pins stay open, so the row does not time paths from the sample stream,
strobe, AXI4-Lite, reset and scan inputs, into the cascade input of slice 0, or to
the outputs other than the cascade between neighbours. The block's sign-off times
them against its port budgets. At each corner the row has 137,057 endpoints timed, 815
without an arrival (the registers behind open inputs) and 4,688 without a check
(outputs of the tree's dummy loads and output buffers that drive open outputs; run 25
did not split the count). A row session takes about 3 min 25 s and 5.9 GB with four
threads, and a slice alone about 23 s and 0.9 GB (run 25).

Clocks
------

``clk`` and ``axil_clk`` enter at the north centre. ``axil_clk`` must be clk/2 from the
same generator, with its rising edge on every other rising edge of ``clk``. The block
has no synchronizer between them.

The top may deliver the two clock pins of one slice up to 15 ps apart, either way, at
SS and at FF. The block's constraints and the flat row of ``make top-check`` time every
path between the two clocks with that much more uncertainty. We expect ``axil_clk`` to
come from a divider at the top, whose clock-to-output changes from SS to FF. A top that
matches it with buffer delay on the ``clk`` branch tracks that change within a few ps,
and the rest of the 15 ps is the two branches' own skew. With the budget in the constraints the
worst crossing of a slice keeps +24.1 ps of hold at SS and +7.4 ps at FF (``clk`` to
``axil_clk`` at both, the flat row's slice alone, run 25).

The insertion delay inside the slice, from its clock pin to its registers and SRAMs on
the rising edge, is given by the Liberty views (``min_clock_tree_path`` and
``max_clock_tree_path``, run 25):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk``
     - 194.4 ps
     - 275.8 ps
     - 120.2 ps
     - 171.2 ps
   * - ``axil_clk``
     - 256.0 ps
     - 291.0 ps
     - 148.1 ps
     - 164.6 ps

The other arcs of the views already contain this delay, so the top balances its tree
to the slices' clock pins. Every slice should see ``clk`` at the same time, and the top's
own registers that talk to a slice are clocked about the slice's insertion delay later
than its pin, because the port budgets of the block (370 ps on the cascade, for
example) count from a clock at its port registers. OpenROAD's ``clock_tree_synthesis`` reads
these values for a macro unless it is given ``-no_insertion_delay``.

Note that OpenSTA, with ideal clocks at the top, takes the slice's max clock tree path
off the launching slice and the min path off the capturing one. On the cascade this
read both setup and hold 58 ps better at SS than the arcs give with the views of run
08, whose two paths lay 58.3 ps apart; in run 25 they lie 81.4 ps apart, since the
SRAMs are now clocked from higher up the tree. The top check propagates the clocks
over clock nets without parasitics instead.

Bring-up and resets
-------------------

Every slice of a chain must see the same ``sym_strobe`` (and ``sym_pilot`` and
``sym_set``) in the same ``clk`` cycle, since slice k runs its beams 4k cycles after
slice 0 on a common period count. Slice 0's ``cas_in_valid`` must be held low.

A chain is brought up in this order:

1. Run both clocks, and assert ``rst_n`` and ``axil_rst_n`` of every slice. Each reset
   pin must stay low for at least four cycles of its own clock.
2. Release both resets, in any order. No AXI4-Lite access is taken until both domains
   of a slice have left reset.
3. With ``COMBINE_EN`` at its default of 0, write ``CASCADE_LAG`` = 4k into slice k,
   and the skews, window, pilot seed and gains. Write every weight word of the sets
   that will be used, because the weights are unknown after power-up.
4. Start the strobes. The first accepted strobe after ``rst_n`` aligns each slice.
5. Set ``COMBINE_EN`` and ``LOOP_EN``. They take effect at the next accepted strobe. The
   own sum of a slice is zero for 258 periods after its aligning strobe, while
   ``STATUS.HOLD`` reads 1.

While the combiner of a slice is disabled its schedule follows ``CASCADE_LAG`` in
every cycle, so the lag can be written at any time before step 5. A change while the
combiner runs moves the schedule at the next accepted strobe and disturbs the beams of
that period.

A reset of one slice leaves the chain intact. After ``rst_n`` alone the slice passes
the cascade through until its first strobe and then adds zero for 258 periods, with
its registers and weights kept. ``axil_rst_n`` alone returns the registers to their
defaults, so the slice passes the cascade through until software writes
``CASCADE_LAG`` and the rest again and sets ``COMBINE_EN``.

Cascade saturation status
-------------------------

Each slice adds its own sum of a beam to the partial sum from the west and clamps the
27-bit result to 26 bits on its way east. The slice reports every clamp in
``STATUS[23:16]`` (``CASCADE_SAT``), one bit a beam, so software can tell which beam
overflowed in which slice and turn that beam's weights down there or upstream.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Set when
   * - 16 + b
     - ``CASCADE_SAT[b]``
     - W1C, sticky
     - a valid beat of beam b leaves on ``cas_out`` with its I or its Q clamped

The bits behave exactly like ``STATUS[5:0]``. They are cleared by ``rst_n`` and by a
write of 1, an event in the cycle of the clear sets the bit again, and an event shows in
a ``STATUS`` read whose AR handshake comes 32 or more ``clk`` cycles after it. A sum of
+2^25 - 1 or -2^25 passes unclamped, and one step beyond is clamped. A slice in
pass-through (``COMBINE_EN`` at 0, or unaligned) adds nothing, so its bits stay 0. For
example, a read of 0x0012_0100 from slice 5 says that beams 1 and 4 clamped in slice 5
since the last clear, and that the slice is aligned. ``IDENT`` still reads revision
0x01, so software must not take the bits' presence from it.

Power
-----

The supply pins are the M9 straps of VDD and VSS. The static drop may reach 2% of
0.63 V (12.6 mV) per rail at SS, from the supply to any cell, and the block and the
top share it. The sign-off command measures the block's part on the whole block grid,
fed at every M9 strap along its full length, because ``[power]`` in
``signoff/valleybrook.toml`` names no feed points:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop (run 25)
     - Left to the top
   * - VDD
     - 6.83 mV (1.08%)
     - 5.77 mV (0.92%)
   * - VSS
     - 6.35 mV (1.01%)
     - 6.25 mV (0.99%)

The top's share includes the drop along the M9 straps themselves. The block figure
holds every point of every strap at the supply, so a top that feeds each strap at a
single point will use a good part of its share on the strap alone.

The power of the slice at SS in the workload run is 61.0 mW (run 25). It includes
38.8 mW for the six SRAMs, 20.8 mW from their Liberty view and the 3 mW each that the
specification's limits add to every SRAM.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. They shift at 10 ns with
``scan_en`` and ``test_mode`` at 1, each on the clock of its own domain. The scan flop
has only an inverted output, so a chain with an odd number of flops inverts its data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 13
     - ``clk``
     - 532 to 544 (even)
     - not inverted
   * - 7, 12, 14
     - ``clk``
     - 543, 533, 539
     - inverted
   * - 15
     - ``axil_clk``
     - 284
     - not inverted

The lengths come from the trace of the routed netlist of run 25 (``make scan-sim``),
and include the 88 spare flops.
The 8 flops of the two reset synchronizers are in no chain.

Spare cells
-----------

The block carries 748 spare cells in 44 clusters for later metal-only changes. Each
cluster holds one gate of every kind in the table, one of the four hold delay cells in
turn, two scan flops and a TIELO cell that ties every spare input low. The kit has no
two-input mux, so an AO22x1 with a spare inverter on its select takes that place.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In all
   * - inverter, buffer
     - INVx2, INVx4, BUFx2, BUFx4
     - 44 each
   * - two-input gates
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1
     - 44 each
   * - and-or
     - AOI21x1, OAI21x1, AO22x1 (for a mux)
     - 44 each
   * - hold delay
     - HB1xp67, HB2xp67, HB3xp67, HB4xp67
     - 11 each
   * - scan flop
     - SDFHx1
     - 88 (66 on ``clk``, 22 on ``axil_clk``)
   * - tie
     - TIELOx1
     - 44

Every cell is LVT (``_ASAP7_75t_L``). Together they take 98.5 um2, 1.1% of the
placed cell area (run 25).

The clusters stand on a grid of 7 columns by 5 rows over the core, 27.2 um by 27.0 um
apart. A grid point that falls on an SRAM moves to the nearest free row site, or is
dropped when none lies within 5 um. One more cluster sits at the median of the placed
cells of each control unit (``u_axil_slave``, ``u_control_registers``,
``u_status_registers``, ``u_loop_filter``, ``u_frame_timer``, ``u_sample_input``).
Clusters are then added, some in the channels in front of the SRAM pins, until no row
site is farther than 20 um from a cluster. The distance is taken in a straight line from
the centre of the site to the mean centre of the cluster's cells. The farthest site is
19.51 um from its nearest cluster (run 25).

A spare is named ``spare_CLUSTER_KIND``, for example ``spare_c32_nand2`` on the grid
or ``spare_loop_filter_flop1`` at a unit. The spares are legalized right after global
placement and are FIRM from then on. The combinational spares, the tie cells and their
tie nets are dont_touch from their creation, and the flops once the clock tree and the
chains are built, because the tree builder has to reconnect their clock pins. The
hold repair of the route and ECO stages frees the flops for its own run, since it must
put delay cells in front of their scan inputs and refuses a dont_touch load. Every
stage from global placement on holds them to the plan in ``build/flow/spares.plan``
and stops if a spare was removed, resized or moved, or if one of its inputs left its
tie net or its port. ``make check-spares`` reports them on the final database.

Each spare flop has its D pin on the tie, SE on ``scan_en`` and CLK on an ungated
clock. The 22 flops on ``axil_clk`` are those of the clusters of ``u_axil_slave`` and
``u_control_registers`` and of the grid clusters nearest them, and the stitch puts
them on chain 15 (284 flops). A flop that an ECO takes into use
keeps its clock and its place on its chain, and only its D pin moves to the new logic.
In shift it passes the chain as before, and in capture it takes the new D, so test
patterns for the changed logic must be generated again. Its QN still drives the next
flop's SI, so new loads of QN come on top of the chain.

Metal-only ECO
--------------

The scripts of this section run at commit cb23255, where the Makefile includes
``eco/eco.mk`` and ``eco/cascade_sat/cascade_sat.mk`` and the base is release 1.3. They
stay in ``eco/`` for the next change, and release 1.5, a full layout, uses none of them.

A late change to a signed-off slice is made in metal only, so that a top that has
already placed the block keeps its cells, fill and masks up to M1. The change is a
Tcl file in ``eco/`` that runs on a copy of the base's final database. It can only
reconnect cells that are already placed, so every new gate comes from the spare cells
(Spare cells, above). A spare's inputs are tied to the TIELO cell of its
cluster and its outputs are open until a change takes it. Spare flops sit on the scan
chains like any other flop.

``make metal-eco`` builds the release's change, ``eco/cascade_sat/``, into
``build/eco_cascade_sat/``. ``ECO_NAME=trial`` builds the trial of release 1.3
(``eco/trial_change.tcl``) into ``build/eco_trial/``, and ``ECO_BASE`` names the base's
build folder (``build/flow`` by default). The first step copies the base's ``final.odb``,
``eco.spef`` and ``synth.v`` into the ECO's folder, once, so the base build can move on
while the ECO keeps its start. Delete the folder to start again from a new base. A base
built in ``build/flow`` must first match the committed fingerprint of release 1.3
(``make check-base``, see Function changes below).

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Writes
   * - change
     - ``eco/metal_eco.tcl`` with the change script
     - ``start.def``, ``patched.odb``, ``patched.def``, ``touched_nets.txt``
   * - route
     - ``eco/route_touched.tcl``, a scratch session from ``patched.def``, then
       ``eco/splice_routes.tcl`` and ``scripts/check_corner_spacing.py``, up to four passes
     - ``routed.def``, ``final.odb``, ``final.def``, ``keepouts.txt``
   * - checks
     - ``scripts/check_metal_eco.py``, the M7 track check,
       ``scripts/check_clock_spacing.py``, ``eco/touched_drc.tcl``
     - ``reports/``
   * - timing
     - ``eco/metal_eco_reports.tcl``, then ``flow/clock_slew.tcl`` at SS and TT
     - ``final.spef``, ``reports/``
   * - layout
     - ``flow/gds.py`` with the base's arguments
     - ``final.gds``

The change step times the base with its extracted parasitics at SS and FF, so a change
can choose nets by slack. Every net whose pins change, and every new net, is a touched
net and loses its wires. The step stops if any cell was added, removed, resized or
moved. The trial of release 1.3 puts a spare BUFx2 or BUFx4 between a net's driver and
its nearest load, on a net within 30 um whose every pin has 100 ps of setup slack at SS
and 20 ps of hold slack at FF.

Held nets
~~~~~~~~~

OpenROAD's detailed router rips up and reroutes the wires of neighbouring nets, clock
trunks included, even when they are FIXED or dont_touch. The route step therefore
reads the patched DEF into a scratch session and turns every net outside the change
into a special net, with each of its segments, vias and patches as a special wire.
Global and detailed routing then see only the touched nets, on M2 to M7, and take the
held shapes as fixed metal. Clock nets keep their wires, unlike in the base flow's own
ECO stage, but a special net carries no non-default rule, so the router would keep only
the default spacing to a clock wire. Each held clock shape on M2 to M7, via enclosures
included, therefore gets a copy in the scratch session grown by the clock rule's
spacing less the default (18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7).
A new wire at default spacing from the copy keeps the clock spacing from the wire. Within 200 nm of a touched net's pin on M2 and M3 the copy is cut
back, because the landing on the pin cannot move and the base routed some clock
wires at default spacing beside such pins. A new wire may keep only the default
spacing there, and the spacing check reports those shapes apart from the others. We
tried a spacing rule on the touched nets first, but it asks the same spacing from every
neighbour, and on the trial the router was left with 45 markers on M2 and M3 at the
pins. The reserved M7 tracks stay blocked through the DEF's blockages, as before.
The scratch DEF is only a carrier: the splice step copies the touched nets' new wires
by name into ``patched.odb`` and writes the final database.

The router does not apply the kit's convex corner rule (20 nm corner to corner on M2
and M3) between a new wire and a held shape. On the first route of the release's
change, sign-off's routing check found 40 such corners, all between a new wire and a
held one (run 22). Each pass of the route step therefore ends with
``scripts/check_corner_spacing.py`` on the spliced database, which measures every
diagonal pair of a touched shape and a shape of another net on M2 and M3 whose facing
corners are both convex. Each violation becomes a 1 nm obstruction 2 nm diagonally
off the held corner, towards the new wire, in the next pass's scratch session, and the step fails if eight passes leave any.
``make eco-corner-bad`` plants a touched wire diagonally next to a held corner and
expects the check to fail. ``scripts/check_metal_eco.py`` then compares ``start.def`` with
``final.def`` and fails on any changed component, pin, supply or blockage, and on any
net outside ``touched_nets.txt`` with a new wire or connection. ``make eco-check-bad``
plants a moved filler and a shifted wire in a copy and expects both to be reported.
The final database carries no non-default rule on any net, and the splice step fails
if one appears.

Two more checks read the final database. ``scripts/check_clock_spacing.py`` measures,
on each layer from M2 to M7, the smallest edge-to-edge distance from a touched net's
wires and vias to any other clock net's wires and vias, and fails below the spacing of
the ``CTS_NDR_*`` rules that the database still defines. Clock nets are those of type
CLOCK together with every net that the tree reaches from a clock pin, and on the base
the two sets are the same 1,262 nets. ``eco/touched_drc.tcl`` has the detailed router
check every touched net's bounding box, grown by 1 um, because sign-off's DRC reads
only some windows and the new wires are copied in by script. The router's check also
marks end-of-line keepouts and notches within one net's own shapes, which the base
carries on its held nets too, so it reports markers in three groups: between a touched
net and another net, within one touched net, and among held nets alone. It fails on
any marker of the first group.
``make eco-spacing-bad`` plants a touched wire 28 nm from a clock wire on M2 and
expects the spacing check to fail, and ``make eco-drc-bad`` plants one at 9 nm and
expects router markers.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

A metal-only release is signed off by a configuration whose ``[frozen]`` table starts
from the copied base database and keeps ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``. At cb23255 that is ``signoff/valleybrook.toml`` itself,
with ``RELEASE_ODB`` in the Makefile on the patched database, so the hand-off views, the
top check, the hold census, the own checks and the layout picture read it. The trial of
release 1.3 keeps its own configuration, ``signoff/valleybrook_eco.toml``
(``make eco-signoff ECO_NAME=trial``).

A metal-only change may not touch a cell's Vt or size, any placement, the fill or the
layers up to M1. A Vt swap or a resize changes the implant or the diffusion, so it is
a full ECO through the base flow.

Function changes
~~~~~~~~~~~~~~~~

A change of function keeps ``rtl/`` as the base was built from it, because the base
is rebuilt from ``rtl/``. The change is a patch in its own folder, such as
``eco/cascade_sat/function.patch``, that make applies to copies under ``build/``
whenever the content of ``rtl/``, ``model/`` or the patch changes. The change's design
description names the copies, so the testbench, coverage, mutants and sign-off's
``rtl`` check run on the new function, and the copies are synthesised with the base's
ORFS settings in a work folder of their own. That netlist is ``files.synth`` of the
release. The changed registers' cones are then mapped onto spare kinds by a script
(``eco/cascade_sat/map_spares.py``), which picks each spare by place and writes the
change file: every used spare with the net on each pin that the change sets, and
``rewire`` lines for register D pins that move. ``scripts/spare_report.py --change``
holds each used spare to the nets named in the file and every free spare to its tie.

``[frozen]`` compares the patched database only with the base that the same run
rebuilt. ``scripts/base_fingerprint.py`` therefore writes the hashes of every instance
with its master, place and orientation (fill, taps and spares included) and of the
shapes up to M1, and ``eco/base_1_3.fingerprint`` holds those of release 1.3's
database. ``make check-base`` compares a rebuilt base with it before the change starts,
and ``make check-base-bad`` moves one filler by one site in a copy and expects the
check to fail.

SRAM model
----------

The fakeram_256x64 has a typical view only, which the flow and sign-off read at both
corners with twice the usual derate. Figures that rest on it are estimates: every
timing arc of the views whose path starts or ends at an SRAM (none of the cascade
arcs does), the SRAM part of the power above, and the drop that this power causes.

Not checked
-----------

The row of ``make top-check`` is neither routed nor checked for DRC or LVS. Its hop
wires are straight estimates, not routes. Its ports other than the clocks, ``scan_en``
and ``test_mode`` are left open, so the flat timing covers the paths inside the slices
and across the hops, and not the block's other ports.
