Run 19: first clean build of release 1.3, stopped by a net named like its driver
==============================================================================

Run 19 is a clean clone of 3a2ef0b with ``build/`` an empty link under /var/cache:

.. code-block:: text

   make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

An earlier start of 33cf0fa stopped in the placement stage, when the repair upsized a
spare flop to SDFHx2 and the spare check stopped the stage. The scan flops have been
free to change size only once the tree is built since 3a2ef0b.

The flow ran to the final database and the views. ``make scan-sim`` then stopped in
Icarus, and a sign-off run on the same build (``--out build/signoff/probe``, not a
release run) failed the same way:

.. code-block:: text

   build/checks/scan/stitched.v:218605: error: 'gen_bank0_u_weight_bank_u_sram_u_macro_clock_tap' has already been declared in this scope.
   FAIL  parasitics   0 of 3 items passed
   SS: 6 of 58550 loaded nets have no or partial parasitics (unrouted or open?): gen_bank0_u_weight_bank_u_sram_u_macro_clock_tap, ...
   ERROR gatesim, equiv, rtl, structure, crossings, power, ir: yosys exited with 1: ... Cannot add cell `\gen_bank0_u_weight_bank_u_sram_u_macro_clock_tap' because a signal with the same name was already created

The new SRAM clock tap and its net had the same name. A Verilog netlist can't hold both,
and SPEF readers took the net's internal nodes for pins of the tap (580 STA-1652
warnings a session). Every failed check traces to those six names. The tap's net is now
``NAME_clock_feed`` (816635a), and run 20 builds that commit from a clean checkout.

Figures
-------

The other checks passed (19 of them), so the figures below stand for the 1.3 flow,
except those through the six tap nets. Flow figures are from the stage reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Run 19
   * - Setup, SS, sign-off
     - +8.1 ps
     - +20.3 ps
   * - Hold, SS / TT / FF, sign-off
     - +10.1 / +5.9 / +3.0 ps
     - +4.2 / +6.0 / +3.0 ps
   * - Register clock pin slew, TT, sign-off
     - 31.9 ps
     - 37.7 ps
   * - SRAM clock pin slew, SS / TT, ECO stage
     - not checked
     - 36.6 / 25.3 ps
   * - Port register skew, sign-off (limit 30 ps)
     - 18.9 ps
     - 28.9 ps
   * - Hold delay cells and buffers, flow
     - 1,026
     - 871
   * - Global route after repair, setup / hold FF
     - +2.5 / +2.1 ps
     - +21.5 / +2.0 ps
   * - Routed and extracted, setup SS
     - -2.3 ps (ECO's view)
     - +15.6 ps

The route stage's extraction read +15.6 ps, below the margin, so the ECO repaired
setup on extracted parasitics with one Vt swap on the NCO bank path and 45 hold cells:

.. code-block:: text

   eco: worst setup slack 15.6 ps, worst hold slack -2.5 ps, 0 slew violations
   eco: Vt recovery, 5083 of 5577 SLVT cells to LVT, leakage at SS 1.760 to 1.500 mW, setup 15.6 to 15.6 ps, hold -2.5 to -2.5 ps
   eco: 51 cells new, resized or moved; 100 nets to route

ECO stage against sign-off
--------------------------

The ECO's figures now equal sign-off's on the same database. The ECO reads the route
stage's SPEF for both corners in one session with ``scan_en`` and ``test_mode`` free,
and sign-off extracts its own and times each mode and corner alone. On this run both
extractions take the same rules and cut resistances.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage, final database
     - Sign-off
   * - Setup, SS
     - +20.3 ps
     - +20.28 ps
   * - Hold, SS / FF
     - +4.2 / +3.0 ps
     - +4.21 / +2.95 ps

On the routed database, the flow's view (both corners, modes free) and sign-off's
functional view at SS alone read the same worst setup, +15.57 ps, from the same SPEF.
Run 17's -2.3 ps was the ECO's figure at its start, on the routed database, before its
setup repair and 62 changed cells, while sign-off's +8.1 ps came from the final
database. The two were never figures of one database. Run 17's final database was not
rebuilt, so the ECO's own figure at its end was not measured. Run 16's routed database
read +16.1 ps in the ECO's view, and sign-off read +16.06 ps on its final database,
with the cut resistances still at 0 ohm in the flow's extraction.

Not run
-------

The own checks after ``scan-sim``, the hold census and the flat row were not run on
this build. The probe's power and drop did not run, since the workload needs the
netlist.
