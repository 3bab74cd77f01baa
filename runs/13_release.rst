Run 13: release 1.0, rebuilt from a clean checkout and signed off
=================================================================

A clean clone of commit 5eec62a, with ``build/`` a link to an empty folder, ran

.. code-block:: text

   make signoff THREADS=14 FLOW_THREADS=8 SIGNOFF_FLAGS="--record --release"

The flow, the views and the own checks ran through in 85 minutes. The sign-off
command then refused the two flags together, since a release compares its
figures with the record:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the sign-off ran twice on the same build, each on 14 threads: with
``--record`` (10 minutes), whose ``runs/signoff.csv`` was committed as d9c0b2d,
and then with ``--release`` from that commit (10 minutes). Commit d9c0b2d changes
``runs/signoff.csv`` alone against 5eec62a.

.. code-block:: text

   SIGNOFF PASS valleybrook: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS valleybrook: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Last, ``make signoff THREADS=14 FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran in the
same checkout at bb9848a, whose later commits change only documents. No stage
ran again, since no input of one had changed; the own checks ran again and
passed, and the sign-off gave SIGNOFF PASS with 29 checks passed, in 13
minutes in all.

The flow
--------

Every stage gave the same figures as run 11, whose RTL and flow up to the
route stage it shares: 57,307 cells synthesized, 4,031 hold buffers from the
clock tree stage, 5,167 after the route stage, a routed database with no router
marker (detailed route 41 minutes), and the same extracted misses. The ECO stage
then did exactly what its second run in run 12 did:

.. code-block:: text

   eco: worst setup slack 27.8 ps, worst hold slack -4.3 ps, 46 slew violations
   eco: 152 cells new, resized or moved; 302 nets to route
   eco: spacing rule taken off 232 clock nets
   eco: detailed route ended on attempt 1
   eco: 0 DRC markers left by the router, 302 nets routed
   nets with changed wires: 174
   nets added: 151

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extracted timing)
     - Routed
     - After the ECO
   * - Setup clk, SS
     - +27.8 ps
     - +24.5 ps
   * - Hold clk, FF
     - -2.7 ps
     - +5.9 ps
   * - Hold axil_clk, SS
     - -4.3 ps
     - +7.9 ps
   * - Hold axil_clk, FF
     - -0.1 ps
     - +5.6 ps
   * - Hold buffers
     - 5,167
     - 5,316

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
   * - Setup slack, SS, functional (both clocks)
     - +24.5 ps
   * - Hold slack, SS / TT / FF (both modes)
     - +7.9 / +9.1 / +5.6 ps
   * - Setup slack, shift, SS
     - +6,931 ps
   * - Clock skew, clock slew, port register skew
     - 45.8 ps, 54.4 ps, 23.3 ps
   * - Mean clock arrival, SS (``clk``, ``axil_clk``)
     - 288.0 ps, 313.1 ps
   * - Pins over the slew limit
     - 0
   * - Placed cells, cell area, utilisation
     - 62,928, 8,906 um2, 51.5%
   * - Wire, vias
     - 296.2 mm, 601,997
   * - Power at SS, workload run (SRAMs)
     - 60.8 mW (38.7 mW)
   * - Static drop, VDD / VSS
     - 6.82 mV (1.08%) / 6.35 mV (1.01%)
   * - DRC markers judged (56 of 280 windows)
     - 0
   * - Coverage, lines / branches
     - 99.8% / 98.6%
   * - Mutants, all / control
     - 100% / 100%

The DRC deck ran on the 56 windows that sign-off samples, as in every run; the
other 224 were not run. The SRAM paths rest on their typical-only view.

Own checks
----------

All ran on the final database of this build, inside ``make signoff``:

* reserved M7 tracks: PASS, 990 reservation blockages, 4 signal via and 2 wire
  shapes on M7, none within 48 nm of a reserved track;
* SLVT share: 5,591 of 62,928 cells, 8.9% (at most 25%);
* floorplan and scan targets: 0 failed, chains of 506, 507 and 262 flops;
* scan shift through all 16 chains of the routed netlist: SCAN TRACE PASS,
  635 shift cycles at 10 ns;
* four-state reset simulation of the final netlist: XPROP PASS, 3,057 cycles,
  no unknown control output;
* views against each other: PASS (1,847 pin shapes on 9 layers, 18 M9 straps
  for each supply, 297 signal pins);
* eight slices in a row from the views: PASS, the reserved M7 tracks clear over
  the row, cascade setup +486.3 ps and hold +207.0 ps at SS, +632.6 ps and
  +98.9 ps at FF, on every hop;
* the views check and the row check on their planted faults (faults in a
  LEF, a slice off the grid, an M7 obstruction on a reserved track, a wide gap
  in the cascade): each failed, as it must. The planted faults of the other own
  checks run in CI, not in this run.

Not done in this run: a DRC of the whole die, and flat timing of eight slices
with their netlists and SPEF (the row check uses the Liberty views).
