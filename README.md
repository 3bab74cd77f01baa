# Valleybrook-BF

Valleybrook-BF is one receive beam combiner slice of a 64T64R radio unit. It takes
eight antenna streams of 16-bit I/Q samples at 122.88 MS/s, removes each antenna's
phase and frequency drift with a second-order tracking loop locked to a pilot,
aligns the antennas over up to 255 samples of skew, and forms eight beams with
8-bit complex weights. Each beam is added to the previous slice's partial sum, so a
chain of eight slices forms the beams of 64 antennas. It is one flat ASAP7 block,
`valleybrook`, at 1.2288 GHz, with six fakeram_256x64 SRAMs.

![Layout](doc/layout.png)

The routed block, 190.08 x 136.08 um, with every cell coloured by the unit whose
registers it feeds and the SRAMs outlined, pins in red. The alignment buffers
stand at the west corners and the weight banks on the north and south edges. The
derotator (yellow) and the angle detector (green) lie at the west centre, the
NCOs and loop filters (orange, teal) in the north-east, and the combiner lanes
across the centre and the east half. Drawn by `scripts/layout_picture.py`
(`make picture`) from run 20, with the spare cells in cyan.

## Status

**Release 1.3.1, in progress and not signed off.** Release 1.3.1 adds eight sticky
saturation bits to `STATUS[23:16]` (`CASCADE_SAT`, one a beam, W1C like bits 5:0): a
bit is set when a valid beat of its beam leaves on `cas_out` with its I or Q clamped
to 26 bits. The logic is built in the metal layers alone, from 73 spare cells of the
1.3 base. `rtl/` and `model/` stay as release 1.3 built them; the 1.3.1 RTL and model
are `eco/cascade_sat/function.patch` applied to copies under `build/cascade_sat/`, and
the release configuration's design description, `eco/cascade_sat/design.json`, names
those copies. The specification, the interface specification and the integration
notes describe 1.3.1.

What stands for 1.3.1:

* The bench has a ninth run, `test=cascade_sat`. The nine runs, coverage (99.8% of
  lines, 98.7% of branches) and mutants pass on the 1.3.1 RTL in sign-off, and CI
  passed at c8488bb in 19 minutes. The eight earlier runs are unchanged.
* `make signoff` rebuilds the 1.3 base and holds it to `eco/base_1_3.fingerprint`,
  written from run 20's database. Run 23's clean rebuild matched it exactly, and a copy
  with one filler moved fails the check.
* On run 20's database (run 22) sign-off's `equiv` against the resynthesised 1.3.1
  netlist, `rtl` against the 1.3.1 RTL and `[frozen]` passed, with 0 cells added,
  removed, resized or moved and no change to the base layers, pins, pin order, outline
  or clock tree. The spares keep their names.
* The spare report holds the used spares to the nets of `eco/cascade_sat/change.txt`
  and the free ones to their tie, and fails on faults planted on free spares and on a
  used one.

Open for 1.3.1:

* Setup at SS is missed by 117.1 ps on a new status bit in run 23 (the metal-only
  stage's extracted timing), because that mapping kept the spares near clock wires and
  four clusters out of use and spread each bit over three clusters. The mapping is
  back to the compact one, which on run 20's base read +20.7 ps of setup at SS (a base
  path) and +1.7 ps of hold at FF at the stage (run 22). Run 23 also resumed its change
  stage three times on later commits in the same folder, so it is not the clean
  release run.
* In run 23, 208 new wire shapes (188 with the compact mapping) keep only 18 nm (the default) from a clock wire where the clock
  wire passes within 60 nm of a pin that the change lands on, against the clock rule's
  36 nm on M2 and M3. Cutting the grown clock copies back around the pins instead left
  the router with 43 and then 50 markers.
* The router's own DRC over the touched nets, the hand-off views, the own checks, the
  top check, the hold census, the layout picture and sign-off have not been read on a
  1.3.1 database. `runs/signoff.csv` holds no 1.3.1 row, and `doc/layout.png` is still
  run 20's.
* `IDENT` still reads revision 0x01 in 1.3.1.

**Release 1.3, signed off.** Release 1.3 makes the base ready for a later change in the
metal layers alone: it carries 731 spare cells, keeps 20 ps of setup margin at SS,
and holds the SRAM clock pins to the register pins' slew. The RTL and the testbench
are unchanged. Run 20 built it from a clean checkout of commit 816635a with `build/`
empty (`make signoff`, 8 flow threads, 2 h 26 min with the sign-off run). The
sign-off gave SIGNOFF PASS with `--record` (28 checks passed), whose figures are in
`runs/signoff.csv` as of commit 66a5044, and `signoff run signoff/valleybrook.toml
--release` from that commit passed on the same build (29 checks). The record is `runs/20_release_1_3.rst`. `signoff/pending` is empty, and
`signoff lock` passes with the locked testbench.

A metal-only change was tried on this base (run 21, `runs/21_metal_eco_trial.rst`):
one spare buffer put into a net with setup slack, with every other net held. Its own configuration, `signoff/valleybrook_eco.toml`, gave SIGNOFF PASS with
`--record` (29 checks passed). Its `[frozen]` check found no cell added, removed,
resized or moved, no change to the base layers, pins, pin order, outline or clock
tree, and 3 nets rerouted, all three touched by the change.
The trial is not a release.

Earlier releases stay buildable by commit: release 1.2 at b68af86 (built from
06bbc44, record `runs/17_release_1_2.rst`), release 1.1 at 0378e27 (record
`runs/16_release_1_1.rst`) and release 1.0 at d9c0b2d (record
`runs/13_release.rst`), each with `git checkout COMMIT && make signoff`.

What release 1.3 changed in the flow:

* Spare cells: 731 in 43 clusters (inverters, buffers, NAND2, NOR2, AND2, OR2,
  AOI21, OAI21, XOR2, XNOR2, AO22 for a mux, the four hold delay cells, 86 scan
  flops and a tie cell each), created after global placement and held by name,
  placement status and dont_touch through every later stage. The spare flops are
  sinks of the clock tree (64 on `clk`, 22 on `axil_clk`) and sit on the scan chains.
  The integration notes give the plan and the metal-only ECO procedure.
* Setup is repaired to 20 ps at SS at the tree stage, after global route and in the
  ECO, hold repair may not take a path below it, and the Vt recovery has a fixed
  floor of 20 ps. In runs 16 and 17 every stage repaired to 0 ps, and sign-off's
  figure followed the clock arrival on one NCO bank path (run 18).
* Each SRAM clock has a tap on the tree and a driver beside its pin, and the tree
  report, `flow/clock_slew.tcl` and the ECO read the SRAM clock pins too.
* The flow's extraction takes the platform's cut resistances, as sign-off's does, and
  the ECO stage's figures now equal sign-off's on the same database (setup +20.3
  against +20.28 ps at SS, hold +3.0 against +2.95 ps at FF, run 19). Run 17's
  -2.3 ps was the ECO's figure before its own repair, not a figure of the final
  database.
* `make metal-eco` and `make eco-signoff` build and sign off a metal-only change
  with its own configuration, `signoff/valleybrook_eco.toml`.

| Figure (sign-off unless noted) | Release 1.1 (run 16) | Release 1.2 (run 17) | Release 1.3 (run 20) |
| --- | --- | --- | --- |
| Setup slack, SS | +16.1 ps | +8.1 ps | +20.3 ps |
| Hold slack, SS / TT / FF | +15.7 / +11.7 / +6.1 ps | +10.1 / +5.9 / +3.0 ps | +4.2 / +6.0 / +3.0 ps |
| Register clock pin slew, TT | 45.6 ps | 31.9 ps | 37.7 ps |
| SRAM clock pin slew, TT (census) | 64.3 ps | 66.3 ps | 25.7 ps |
| Register clock skew | 48.3 ps | 49.7 ps | 53.1 ps |
| Port register skew (limit 40.7 ps) | 18.3 ps | 18.9 ps | 28.9 ps |
| Power, SS, workload run (target at most 59.8 mW) | 60.0 mW | 59.3 mW | 59.6 mW |
| Hold delay cells and buffers in use (flow) | 1,184 | 1,026 | 871 |
| Of them asked for by no check (census) | 609 | 489 | 322 |
| Spare cells (scan flops), area | none | none | 731 (86), 96.2 um2 |
| Farthest row site from a spare cluster (target 20 um) | none | none | 19.36 um |
| SLVT share | not recorded | 0.8% | 0.8% |
| Placed cells; wire | 58,614; 300.6 mm | 58,459; 299.5 mm | 59,070; 303.9 mm |

Missed targets of release 1.2, kept as listed:

* At most 800 hold delay cells: 1,026 reached in 1.2. Fewer than 200 asked for by
  no check once extracted: 489. Repair at the tree stage to 5 ps (run 16), at global
  route to 7 ps and to 3 ps (trials), and at global route to 2 ps (run 17) gave 1,184,
  1,164, 990 and 1,026. About 260 cells serve port inputs, whose minimum input delay
  is 0 ps at the port registers, and about 450 sit between a flop's inverted output
  and one inverter ahead of a D pin or an SRAM write input. One HB4xp67 gives about
  32 ps at FF, so a path a few ps short gets far more than it needs. Release 1.3 has
  871 hold delay cells and buffers in use, of which the census finds 322 asked for by
  no check, so both targets are still missed.

Open, and not part of the sign-off:

* The DRC deck runs on 56 of the die's 280 windows that the sign-off command
  samples. The whole die was not run.
* Paths through the SRAMs rest on their typical-only timing view, with a 10%
  derate, and the SRAM power on the 3 mW that the limits add to the Liberty
  figure, so the power and the drop count the SRAMs about twice.
* Sign-off's clock check reads the register clock pins alone. The SRAM clock pin
  figure comes from the hold census of the sign-off database.
* The flat row leaves the block's other ports open, and its hop wires are
  estimates, not routes.
* The ECO stage's retry on a pin without an access point (DRT-1231) has not
  occurred in runs 12 to 20, so it has not run on this design since it changed.
* The base flow's ECO stage still takes the spacing rule off the clock nets before it
  routes. The trial of run 21 keeps only 18 nm from a clock wire in 13 places on M2
  and M3 (found in run 22).
* Port register skew reads 28.9 ps against its limit of 40.7 ps, 5% of the period, as
  the sign-off report gives it (18.9 ps in 1.2). Earlier records quoted 30 ps. The
  hop hold at FF with 50 ps of neighbour skew is +6.0 ps (+13.3 ps in 1.2). Both pass.
  The cause of the skew rise was not traced beyond the tree stage with spares.
* Run 17's routed database was not rebuilt for the side-by-side paths of run 18, so
  the setup loss of 1.2 rests on its tree stage and on run 16's sign-off paths.

The RTL was frozen as of commit 5979dfb and changed once after it, so that
synthesis keeps the register names that the sign-off check pairs. The outline
is the one the specification derives (die 190.080 x 136.080 um, core 190.080 x
135.000 um).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty; at least +16 ps kept for a metal-only change | setup slack +20.3 ps (SS, functional and shift) | sign-off, run 20 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 20 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | SS +4.2 ps, TT +6.0 ps, FF +3.0 ps (the flow aims at +2 ps at FF) | sign-off, run 20 |
| Slew | at most 0.32 ns | no pin over | sign-off `electrical`, run 20 |
| Clock pin slew | at most 60 ps at TT, registers and SRAMs | registers 37.7 ps (sign-off `clocks`); SRAMs 25.7 ps (census) | run 20 |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 20 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | 28.9 ps | sign-off `clocks`, run 20 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,307 synthesized, 59,070 placed with scan, tree, buffers and 731 spares | sign-off `size`, run 20 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.1% | `check_floorplan`, run 20 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 20 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 20 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 20 |
| SLVT share | at most 25% of cells | 0.8% | `check_vt_mix`, run 20 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% VDD, 1.01% VSS, at 59.6 mW | sign-off `ir`, run 20 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 20 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | sign-off `coverage`, run 20 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants`, run 20 |
| Scan | full scan, chains of at most 600 | 16 chains (504 to 520 flops, 284 on `axil_clk`, spare flops included), shift simulated | `make scan-sim`, run 20 |
| Reset | no control output unknown after reset | passed on the routed netlist | `make xprop`, run 20 |
| Eight slices in a row | reserved tracks clear, cascade met at SS and FF | passed; from the views hold +177.2 ps SS, +85.7 ps FF | `make top-check`, run 20 |
| Row timed flat | setup and hold met at SS and FF on every path, 50 ps neighbour skew | worst setup +20.3 ps SS, worst hold +3.0 ps FF (inside a slice), hop hold +6.0 ps FF with the skew | `make top-check`, run 20 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates. Every figure in the table comes from run 20 (the clean build of
commit 816635a), and the bench rows from the sign-off command in that run.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the eleven bench
runs, coverage and mutants, synthesizes and places the block, holds the
placed database to its constraints with `signoff run --early`, runs the floorplan
and scan check (and its planted faults), the four-state reset simulation (and its
planted fault), and the project's own checks on their bad inputs. Through `.ci/run` on a clean clone,
with 12 threads, it took 17 minutes at commit 567555a.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | sign-off's bench check alone (about a minute) |
| `make mutants` | bench and mutants |
| `make coverage` | line and branch coverage of the bench |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to that stage; each stage reruns when its inputs' content changes |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/views/` |
| `make own-checks` | reserved M7 tracks, SLVT share, spare cells, floorplan and scan targets on the final database, scan shift through every chain of it, four-state reset simulation of the final netlist, and the hand-off checks |
| `make check-spares` | the spare cells of the final database (`SPARE_DB=` another) by kind and clock, their area, reach and connections, against the plan of the global placement stage |
| `make check-spares-bad` | the spare report on five planted faults in copies of that database, each of which must fail |
| `make check-views` | the views held to each other: outline, pins and layers of LEF and GDS, supply straps, pins clear of obstructions, reserved M7 tracks, Liberty and netlist pins |
| `make top-check` | eight slices in a row from the views: reserved M7 tracks over the row, cascade setup and hold between neighbours at SS and FF, and the row timed flat from eight netlists with their SPEF, aligned and with 50 ps of neighbour skew, the crossings inside each slice with 15 ps of pin skew between `clk` and `axil_clk` |
| `make check-views-bad`, `make top-check-bad` | the same checks on planted faults, each of which must fail |
| `make signoff` | everything from a clean checkout: the flow to GDS, the views and the own checks, then the full sign-off run (`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`) |
| `make picture` | the layout picture above, from the final database |
| `make hold-census` | the hold buffers and delay cells of the final database by load, by the check that asks for them and by the endpoint behind an inverter, the skew between scan neighbours, their power, and the clock tree with its insertion delay, skew, slew, cells and power (after a full sign-off run) |
| `make hold-census-bad` | the census on planted bad inputs, each of which must fail |
| `make cascade-sat-bench-bad` | the `cascade_sat` run on a copy of the RTL and model that share a fault, which the run must catch |

`build/` may be a link to a folder elsewhere. Nothing under it is committed. From an empty
`build/`, `make signoff` ran the flow, the views, the own checks and the sign-off run
in 2 h 26 min on 8 flow threads (run 20, with other work on the machine). The sign-off run itself
takes about 15 minutes on 8 threads. `SIGNOFF_FLAGS` takes `--record` or
`--release`, not both: the sign-off command refuses a release that writes its own
record.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from a full run is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, for synthesis and the ASAP7 platform), OpenROAD, OpenSTA (`sta`,
for the flat row), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the simulation model of fakeram_256x64 |
| `tb/` | the self-checking testbench |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | the synthesis set-up and the stage scripts |
| `scripts/` | the project's own checks and small tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | the metal-only ECO stage, the trial change and the cascade saturation change on the 1.3 base; the Makefile includes them at commit cb23255 only |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test benches of the own checks, and their cases |
