Run 22: the cascade saturation change developed on the 1.3 base
================================================================

Run 22 builds the 1.3.1 change (``STATUS[23:16]``, one sticky saturation bit a beam)
on a copy of run 20's final database, in a build folder of its own, while the stage
was written:

.. code-block:: text

   make metal-eco ECO_BASE=<run 20's build/flow>
   signoff run <copy of the release configuration> --only frozen,equiv,rtl
   signoff run <copy of the release configuration>

The 1.3.1 RTL keeps every register of the base under its name and adds the eight
``u_status_registers.cascade_sat`` bits. In the synthesised netlist each new bit's
cone holds 30 to 32 cells and each ``rsp_rdata[23:16]`` cone 71 to 76 (67 to 75 in
1.3), because the clamp detect and the clear decode share the existing logic. Mapped
onto spares, the change takes 73 cells: 8 SDFHx1, 15 AND2, 11 INV, 11 NOR2, 8 NAND2, 8
AOI21, 8 AO22, 2 XOR2 and 2 BUFx4.

First mapping
-------------

The first mapping fed the sticky bits' clear condition, an AND4x1 with six loads in the
base, straight to the eight NAND2 of the new bits, spread over seven clusters. Its
slew rose to 386 ps and the new bits missed setup at SS by 115.2 ps:

.. code-block:: text

   place1854/Y (BUFx3)            49  37.8 fF  166.9   526.9 ^
   _078831_/Y (AND4x1)            14  30.9 fF  386.0   857.3 ^
   spare_c42_aoi21/Y (AOI21x1)     1  16.8 fF  229.6  1071.5 ^
   spare_status_registers_flop1/D                      1148.2 v   slack -115.2

A spare BUFx4 now drives the clear condition and another the reset, and each bit's
own gates are placed first, from the register backwards. The base's paths kept their
slack, the worst at +20.7 ps against +20.3 ps in run 20, and the new paths came out at
+60.2 ps of setup at SS and +35.6 ps of hold at FF. On that database
``equiv`` (90 s), ``rtl`` (284 s) and ``frozen`` (153 s) passed, with the spares
under their own names and no rename.

Corners and clock spacing
-------------------------

The full sign-off run on that database failed on the routing rules, with 3 convex
corners on M2 and 37 on M3 closer than 20 nm to another net, every one between a new
wire and a held one, and its DRC found 4 of them (M3.S.6) in the windows it samples.
The scratch session holds every other net as special wiring, and its router does not
apply the corner rule against those shapes, although it reported 0 markers. The
router's own check on the spliced database, over every touched net's box, found the
same 40 corners. It took 19.5 minutes, and one box over all touched nets took more
than 24 GB before it was stopped by the system. The new ``scripts/check_corner_spacing.py``
found 37 of them in 25 seconds, so it now ends each route pass, and each corner it
finds becomes a keepout for the next pass.

The same run showed that the trial of run 21 keeps only 18 nm from a clock wire in 13
places on M2 and M3, because a held clock net carries no spacing rule. Held clock
shapes are now grown by the clock rule's spacing less the default in the scratch
session. With that, the first route left 2 shorts at spare pins beside clock wires,
where the landing on the pin had no room. Spares within 60 nm of a clock wire on M2
are now passed over (150 of 731), and the grown copies are cut back within 200 nm of
every touched pin on M2 and M3, so the landing itself may keep only the default
spacing. The spacing check reports those places apart. Leaving whole clock shapes
ungrown near a pin was tried first, and a long M3 wire then ran 18 nm from a clock
wire far from any pin (47 shapes below the rule). Cutting back within 60 nm left the
router with 43 shorts between landings and the grown copies.

Keepouts on the held corners did not converge. A 6 nm square on the corner, and then
a 1 nm square 2 nm off it, both left the router with a short or a spacing marker at a
pin that had no other landing (a tie net at ``spare_frame_timer``, then the AO22 of
``read_5``). Taking the tie nets of four clusters out of use (their spares stay free)
brought the first pass to 35 corners and the second to 13, with a new one at a pin.
A violating pair always stands at least the layer's spacing apart on one axis, so the
touched shape is now lengthened by a patch on the other axis until it runs 2 nm
alongside the held shape, where the plain spacing holds. On the 13 corners of that
pass the patches left 0 corners below the rule.

Mapping without exclusions
--------------------------

With the pin landings left at default spacing and the corners mended by patches, the
two exclusions of the mapping (spares near clock wires, and four clusters' tie nets)
had no reason left, and they had spread each bit over three clusters (run 23). The
mapping went back to the compact one, 3,940 um of reach. On run 20's database its route
left no router marker, the first pass left 27 corners, all patched, and the stage's
extracted timing read +20.7 ps of setup at SS (a base path) and +1.7 ps of hold at FF,
with 188 touched shapes at 18.0 nm beside clock wires that pass a pin landing. The
router's DRC over the touched nets and sign-off were not run on it in this session.
