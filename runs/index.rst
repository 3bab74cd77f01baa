Runs
====

Each run that decided something has a record beside this table. Slack is at the
SS corner (0.63 V, 100 C) with 5% derates and 25 ps of setup uncertainty, from
the flow's own timer with ideal clocks and placement parasitics unless the
record says otherwise. Hold before the clock tree is given for completeness
only. Area is the standard-cell area without taps and memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01_synthesis`
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,339
   * - :doc:`02_grid_vias`
     - power grid (throw-away netlist)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`03_placement`
     - detailed placement
     - +6.7 (clk), +462.8 (axil_clk)
     - 0
     - -12.6 (ideal clocks)
     - 0 (trial global route)
     - not run
     - 8,016
   * - :doc:`04_clock_tree`
     - global route, repaired (frozen RTL)
     - +4.4 (clk), +412.6 (axil_clk)
     - 0
     - +3.3 (FF)
     - 0
     - not run
     - 8,872
   * - :doc:`05_first_route`
     - detailed route, stopped at the fillers (RTL before freeze)
     - not read
     - not read
     - not read
     - not read
     - 34 (router)
     - not read
   * - :doc:`06_route_trial_signoff`
     - detailed route and a trial sign-off without the ECO
     - +37.9 (sign-off)
     - 0
     - -7.8 (sign-off, FF)
     - 0
     - 14 (router), 219 (sign-off DRC, 3 rules)
     - 8,872
   * - :doc:`07_route_eco_crash`
     - detailed route of the mended grid; ECO crashed
     - +26.4 (extracted, flow)
     - 0
     - -7.3 (extracted, flow, FF)
     - 0
     - 0 (router)
     - 8,874
   * - :doc:`08_final`
     - routed, ECO held back, full sign-off
     - +33.9 (sign-off)
     - 0
     - -2.5 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 9,146
   * - :doc:`09_placement_guides`
     - global placement, trial global route (placement guides, not kept)
     - +62.7 (trial global route, baseline)
     - 0
     - n/a
     - n/a
     - not run
     - n/a
   * - :doc:`10_eco_route`
     - ECO on the routed database of run 08
     - +34.8 (extracted, flow)
     - 0
     - -0.1 (extracted, flow, FF)
     - 0
     - 0 (router)
     - n/a
   * - :doc:`11_release`
     - routed from an empty build (new RTL); ECO route failed; sign-off of the routed database
     - +27.8 (sign-off)
     - 0
     - -4.3 (sign-off, SS)
     - 0
     - 0 (router), 0 (sign-off DRC); ECO route 892
     - 8,895
   * - :doc:`12_eco_clock_rule`
     - ECO on the routed database of run 11, twice; sign-off of the first
     - +26.1 (sign-off, first), +24.5 (extracted, flow, second)
     - 0
     - +5.6 (sign-off, FF, first), +5.6 (extracted, flow, FF, second)
     - 0
     - 0 (router, both), 0 (sign-off DRC, first)
     - 8,906 (first)
   * - :doc:`13_release`
     - release 1.0: clean checkout to GDS, views and own checks; SIGNOFF PASS with ``--record`` and with ``--release``
     - +24.5 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,906
   * - :doc:`14_hold_buffer_trials`
     - census of run 13's hold buffers; clock tree stage and global route from run 13's placement (three trials, not kept)
     - +0.7 (trial b, global route, repaired)
     - 0
     - +7.0 (trial b, global route, FF)
     - 0
     - not run
     - 8,617 (trial b)
   * - :doc:`15_release_1_1_clock_slew`
     - release 1.1 candidate: clean checkout to GDS, views and own checks; SIGNOFF FAIL on one clock pin's slew
     - +16.1 (sign-off)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,610
   * - :doc:`16_release_1_1`
     - release 1.1: the ECO stage and later stages of run 15's build again; SIGNOFF PASS with ``--record`` and with ``--release``
     - +16.1 (sign-off)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,611
   * - :doc:`17_release_1_2`
     - release 1.2: clean checkout to GDS, views, own checks and sign-off; clock leaves split at the tree stage, hold repaired from global route on, Vt recovery; SIGNOFF PASS with ``--record`` and with ``--release``
     - +8.1 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,596
   * - :doc:`18_tree_and_setup_trials`
     - trials on run 17's netlist: SRAM clock tap and driver at the tree stage, setup margin of 20 ps, spare cells through the tree stage, Vt recovery floor on run 16's route
     - +26.8 (tree stage, estimates)
     - 0
     - +2.1 (global route, FF)
     - 0
     - not routed
     - 8,490 (tree stage)
   * - :doc:`19_release_1_3_first_build`
     - release 1.3 candidate: clean checkout of 3a2ef0b to GDS and views; the scan shift simulation and sign-off stopped on six SRAM clock tap nets named like their drivers
     - +20.3 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,685
   * - :doc:`20_release_1_3`
     - release 1.3: clean checkout of 816635a to GDS, views, own checks and sign-off; spare cells, 20 ps setup margin, SRAM clock tap and driver; SIGNOFF PASS with ``--record`` and with ``--release``
     - +20.3 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,685
   * - :doc:`21_metal_eco_trial`
     - metal-only trial ECO on run 20's final database: one spare buffer into a net, every other net held; SIGNOFF PASS of its own configuration with ``--record``, ``[frozen]`` clean
     - +20.3 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,685
   * - :doc:`22_cascade_sat_development`
     - release 1.3.1 change on run 20's final database: spare mapping, clock spacing in the scratch route, corner rule against held shapes; sign-off on that database failed on 40 corners (routing, DRC)
     - +20.7 (ECO stage, extracted; new paths +60.2)
     - -
     - +35.6 (new paths, FF)
     - 0
     - 40 corners (sign-off routing), 0 (scratch router)
     - 8,685
   * - :doc:`23_release_1_3_1_attempt`
     - release 1.3.1 attempt: clean rebuild of the base (fingerprint equal to 1.3), change stage resumed three times on later commits; setup missed on a new bit, not signed off
     - -117.1 (ECO stage, extracted)
     - -
     - +1.8 (ECO stage, FF)
     - 0
     - 0 corners below the rule (own check), router DRC and sign-off not read
     - 8,685
   * - :doc:`24_release_1_4`
     - release 1.4, full layout from ``rtl/`` with both RTL mends and the clock pin skew budget; SIGNOFF PASS with ``--record``
     - +20.5 (sign-off)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,790
   * - :doc:`25_release_1_5`
     - release 1.5, full layout from ``rtl/`` with the lag mend, resumed after a route stop on clock slew and a sign-off miss on port register skew; SIGNOFF PASS with ``--record``
     - +20.2 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 8,873
