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
(`make picture`) from run 17.

## Status

**Release 1.2, signed off.** Release 1.2 holds the clock tree to its slew at the
tree stage, repairs hold on routed estimates, and times the row of eight slices
flat, with the RTL and the testbench unchanged. Run 17 built it from a clean
checkout of commit 06bbc44 with `build/` empty (`make signoff`, 8 flow threads,
1 h 53 min with the sign-off run). The sign-off gave SIGNOFF PASS with `--record`
(28 checks passed), whose figures are in `runs/signoff.csv` as of commit b68af86,
and `signoff run signoff/valleybrook.toml --release` from that commit passed
(29 checks). The record is `runs/17_release_1_2.rst`. `signoff/pending` is
empty, and `signoff lock` passes with the locked testbench.

Earlier releases stay buildable by commit: release 1.1 at 0378e27 (record
`runs/16_release_1_1.rst`) and release 1.0 at d9c0b2d (record
`runs/13_release.rst`), each with `git checkout COMMIT && make signoff`.

What release 1.2 changed in the flow:

* After the tree is built, a clock leaf whose worst register pin reads over 50 ps
  at SS, or whose sinks spread over 60 um, is cut in two, and the tree stage stops
  over 60 ps. `flow/clock_slew.tcl` times every register clock pin at SS and TT
  after the tree, the route and the ECO, and stops the flow over 60 ps. The ECO
  stage edits no clock net.
* Hold is repaired after global route and in the ECO, no longer at the tree stage,
  to 2 ps at FF in place of 5 ps, since the flat row reads hold inside a slice
  exactly as the slice alone.
* The ECO swaps SLVT cells with 40 ps of setup slack back to LVT (5,128 cells,
  leakage at SS down by 0.26 mW).
* `make top-check` also times the row of eight netlists with their SPEF at SS and
  FF, aligned and with 50 ps of neighbour skew, and `make hold-census` reports the
  clock tree and the paths behind the delay cells ahead of inverters.

| Figure (sign-off unless noted) | Release 1.0 (run 13) | Release 1.1 (run 16) | Release 1.2 (run 17) |
| --- | --- | --- | --- |
| Register clock pin slew, TT | 54.4 ps | 45.6 ps | 31.9 ps |
| Register clock skew | 45.8 ps | 48.3 ps | 49.7 ps |
| Insertion delay `clk`, SS / FF (census) | not measured | 256.9-305.2 / 153.4-183.2 ps | 257.2-306.9 / 154.3-183.6 ps |
| Clock power, SS, workload run | not recorded | 4.02 mW | 3.96 mW |
| Hold delay cells and buffers (flow) | 5,316 | 1,184 | 1,026 |
| Of them asked for by no check (census) | 2,523 | 609 | 489 |
| Power, SS, workload run | 60.8 mW | 60.0 mW | 59.3 mW |
| Setup slack, SS | +24.5 ps | +16.1 ps | +8.1 ps |
| Hold slack, SS / TT / FF | +7.9 / +9.1 / +5.6 ps | +15.7 / +11.7 / +6.1 ps | +10.1 / +5.9 / +3.0 ps |
| Flat row, worst setup / hold at SS | not run | not run | +8.1 / +10.1 ps |
| Flat row, worst setup / hold at FF | not run | not run | +325.9 / +3.0 ps |
| Placed cells; wire | 62,928; 296.2 mm | 58,614; 300.6 mm | 58,459; 299.5 mm |

Missed targets of release 1.2, after three attempts:

* At most 800 hold delay cells: 1,026 reached. Fewer than 200 asked for by no check
  once extracted: 489. Repair at the tree stage to 5 ps (run 16), at global route to
  7 ps and to 3 ps (trials), and at global route to 2 ps (run 17) gave 1,184, 1,164,
  990 and 1,026. About 260 cells serve port inputs, whose minimum input delay is 0 ps
  at the port registers, and about 450 sit between a flop's inverted output and one
  inverter ahead of a D pin or an SRAM write input. One HB4xp67 gives about 32 ps at
  FF, so a path a few ps short gets far more than it needs. The record gives the
  details.

Open, and not part of the sign-off:

* The DRC deck runs on 56 of the die's 280 windows that the sign-off command
  samples. The whole die was not run.
* Paths through the SRAMs rest on their typical-only timing view, with a 10%
  derate, and the SRAM power on the 3 mW that the limits add to the Liberty
  figure, so the power and the drop count the SRAMs about twice.
* The SRAM clock pins are not held to the 60 ps of the register clock pins. One
  reads 66.3 ps at TT (census, run 17).
* The flat row leaves the block's other ports open, and its hop wires are
  estimates, not routes.
* The ECO stage's retry on a pin without an access point (DRT-1231) has not
  occurred in runs 12 to 17, so it has not run on this design since it changed.
* Setup at SS is 8.0 ps below release 1.1's, still met. The worst path is in the
  NCO bank, as before.

The RTL was frozen as of commit 5979dfb and changed once after it, so that
synthesis keeps the register names that the sign-off check pairs. The outline
is the one the specification derives (die 190.080 x 136.080 um, core 190.080 x
135.000 um).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty | setup slack +8.1 ps (SS, functional) | sign-off, run 17 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 17 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | SS +10.1 ps, TT +5.9 ps, FF +3.0 ps (the flow aims at +2 ps at FF) | sign-off, run 17 |
| Slew | at most 0.32 ns | no pin over | sign-off `electrical`, run 17 |
| Clock pin slew | at most 60 ps at TT | 31.9 ps | sign-off `clocks`, run 17 |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 17 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | 18.9 ps | sign-off `clocks`, run 17 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,307 synthesized, 58,459 placed with scan, tree and buffers | sign-off `size`, run 17 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.1% | `check_floorplan`, run 17 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 17 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 17 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 17 |
| SLVT share | at most 25% of cells | 0.8% | `check_vt_mix`, run 17 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% VDD, 1.01% VSS, at 59.3 mW | sign-off `ir`, run 17 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 17 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | sign-off `coverage`, run 17 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants`, run 17 |
| Scan | full scan, chains of at most 600 | 16 chains (501 to 515 flops, 262 on `axil_clk`), shift simulated | `make scan-sim`, run 17 |
| Reset | no control output unknown after reset | passed on the routed netlist | `make xprop`, run 17 |
| Eight slices in a row | reserved tracks clear, cascade met at SS and FF | passed; from the views hold +181.5 ps SS, +93.4 ps FF | `make top-check`, run 17 |
| Row timed flat | setup and hold met at SS and FF on every path, 50 ps neighbour skew | worst setup +8.1 ps SS, worst hold +3.0 ps FF (inside a slice), hop hold +13.3 ps FF with the skew | `make top-check`, run 17 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates. Every figure in the table comes from run 17 (the clean build of
commit 06bbc44), and the bench rows from the sign-off command in that run.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the eight
bench runs, coverage and mutants, synthesizes and places the block, holds the
placed database to its constraints with `signoff run --early`, runs the floorplan
and scan check (and its planted faults), the four-state reset simulation (and its
planted fault), and the project's own checks on their bad inputs. Through `.ci/run` on a clean clone,
with 12 threads, it took 19 minutes at commit 9201d4b.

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
| `make top-check` | eight slices in a row from the views: reserved M7 tracks over the row, cascade setup and hold between neighbours at SS and FF, and the row timed flat from eight netlists with their SPEF, aligned and with 50 ps of neighbour skew |
| `make check-views-bad`, `make top-check-bad` | the same checks on planted faults, each of which must fail |
| `make signoff` | everything from a clean checkout to GDS and the views, the own checks, then the full sign-off run (`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`) |
| `make picture` | the layout picture above, from the final database |
| `make hold-census` | the hold buffers and delay cells of the final database by load, by the check that asks for them and by the endpoint behind an inverter, the skew between scan neighbours, their power, and the clock tree with its insertion delay, skew, slew, cells and power (after a full sign-off run) |
| `make hold-census-bad` | the census on planted bad inputs, each of which must fail |

`build/` may be a link to a folder elsewhere. Nothing under it is committed. From an empty
`build/`, `make signoff` ran the flow, the views, the own checks and the sign-off run
in 1 h 53 min on 8 flow threads (run 17). The sign-off run itself takes about 10 minutes on 14 threads. `SIGNOFF_FLAGS` takes `--record` or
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
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test benches of the own checks, and their cases |
