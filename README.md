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
(`make picture`) from run 16.

## Status

**Release 1.1, signed off.** Release 1.1 recovers the hold buffers of release 1.0
with the RTL and the testbench unchanged. Run 16 rebuilt the block from a clean
checkout (run 15, commit 11bafbc, `make signoff` with `build/` empty, 8 flow
threads), whose sign-off failed on one clock pin's slew, and then reran the ECO
stage and everything after it at commit 950e75e, which splits such a clock leaf.
The sign-off gave SIGNOFF PASS with `--record` (28 checks passed), whose figures
are in `runs/signoff.csv` as of commit 0378e27, and `signoff run
signoff/valleybrook.toml --release` from that commit. The records are
`runs/14_hold_buffer_trials.rst` to `runs/16_release_1_1.rst`.
`signoff/pending` is empty, and `signoff lock` passes with the locked testbench.

Release 1.0 stays at commit d9c0b2d (tag `v1.0`), whose record is
`runs/13_release.rst`. It builds with `git checkout v1.0 && make signoff`.

What release 1.1 changed in the flow:

* The scan chains are stitched again once the clock tree is built, each chain
  taking whole clock leaves, so that neighbours share a leaf
  (`flow/restitch.tcl`).
* Hold repair may use the kit's hold delay cells (HB4xp67 in practice), with
  a second pass of buffers where setup slack is short.
* The frozen outline is written into the floorplan settings, and the floorplan
  stops with an error when the synthesized netlist fills it more than one
  point away from 46%.
* The ECO stage gives a clock leaf with a register pin over 60 ps of slew at SS
  a second driver (sign-off asks for 60 ps at TT).

| Figure (sign-off unless noted) | Release 1.0 (run 13) | Release 1.1 (run 16) |
| --- | --- | --- |
| Hold buffers and delay cells in the final database (flow) | 5,316 | 1,184 |
| Placed cells | 62,928 | 58,614 |
| Standard-cell area | 8,906 um2 | 8,611 um2 |
| Power at SS, workload run | 60.8 mW | 60.0 mW |
| Setup slack, SS | +24.5 ps | +16.1 ps |
| Hold slack, SS / TT / FF | +7.9 / +9.1 / +5.6 ps | +15.7 / +11.7 / +6.1 ps |
| Wire | 296.2 mm | 300.6 mm |

Open, and not part of the sign-off:

* The DRC deck runs on 56 of the die's 280 windows that the sign-off command
  samples. The whole die was not run.
* Paths through the SRAMs rest on their typical-only timing view, with a 10%
  derate, and the SRAM power on the 3 mW that the limits add to the Liberty
  figure, so the power and the drop count the SRAMs about twice.
* The eight-slice check times the cascade with the Liberty views. Flat timing of
  eight netlists with their SPEF was not run. The flow aims at +5 ps of hold at
  FF (+6.1 ps reached), since flat timing of a top can read hold inside a block a
  few ps worse than the block alone.
* The ECO stage's retry on a pin without an access point (DRT-1231) has not
  occurred in runs 12 to 16, so it has not run on this design since it changed.
* The flow still times clock slew only at SS in the ECO stage. Placement and the
  clock tree stage do not look at it.
* The hold-buffer power saving is small (0.49 mW for all of release 1.0's hold
  buffers, by the census), and the power fell by 0.8 mW in all.

The RTL was frozen as of commit 5979dfb and changed once after it, so that
synthesis keeps the register names that the sign-off check pairs. The outline
is the one the specification derives (die 190.080 x 136.080 um, core 190.080 x
135.000 um).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty | setup slack +16.1 ps (SS, functional) | sign-off, run 16 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 16 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | SS +15.7 ps, TT +11.7 ps, FF +6.1 ps (the flow aims at +5 ps at FF) | sign-off, run 16 |
| Slew | at most 0.32 ns | no pin over | sign-off `electrical`, run 16 |
| Clock pin slew | at most 60 ps at TT | 45.6 ps | sign-off `clocks`, run 16 |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 16 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | 18.3 ps | sign-off `clocks`, run 16 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,307 synthesized, 58,614 placed with scan, tree and buffers | sign-off `size`, run 16 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.1% | `check_floorplan`, run 16 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 16 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 16 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 16 |
| SLVT share | at most 25% of cells | 9.5% | `check_vt_mix`, run 16 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% VDD, 1.01% VSS, at 60.0 mW | sign-off `ir`, run 16 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 16 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | sign-off `coverage`, run 16 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants`, run 16 |
| Scan | full scan, chains of at most 600 | 16 chains (496 to 512 flops, 262 on `axil_clk`), shift simulated | `make scan-sim`, run 16 |
| Reset | no control output unknown after reset | passed on the routed netlist | `make xprop`, run 16 |
| Eight slices in a row | reserved tracks clear, cascade met at SS and FF | passed; hold +224.4 ps SS, +114.8 ps FF | `make top-check`, run 16 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates. Every figure in the table comes from run 16 (the build of commit
11bafbc, with the ECO stage and the later stages rerun at commit 950e75e), and the
bench rows from the sign-off command in that run.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the eight
bench runs, coverage and mutants, synthesizes and places the block, holds the
placed database to its constraints with `signoff run --early`, runs the floorplan
and scan check (and its planted faults), the four-state reset simulation (and its
planted fault), and the project's own checks on their bad inputs. Through `.ci/run` on a clean clone,
with 12 threads, it took 15 minutes.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | sign-off's bench check alone (about a minute) |
| `make mutants` | bench and mutants |
| `make coverage` | line and branch coverage of the bench |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to that stage; each stage reruns when its inputs' content changes |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/views/` |
| `make own-checks` | reserved M7 tracks, SLVT share, floorplan and scan targets on the final database, scan shift through every chain of it, four-state reset simulation of the final netlist, and the hand-off checks |
| `make check-views` | the views held to each other: outline, pins and layers of LEF and GDS, supply straps, pins clear of obstructions, reserved M7 tracks, Liberty and netlist pins |
| `make top-check` | eight slices in a row from the views: reserved M7 tracks over the row, cascade setup and hold between neighbours at SS and FF |
| `make check-views-bad`, `make top-check-bad` | the same checks on planted faults, each of which must fail |
| `make signoff` | everything from a clean checkout to GDS and the views, the own checks, then the full sign-off run (`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`) |
| `make picture` | the layout picture above, from the final database |
| `make hold-census` | the hold buffers and delay cells of the final database by load, by the check that asks for them, the skew between scan neighbours, and their power (after a full sign-off run) |

`build/` may be a link to a folder elsewhere. Nothing under it is committed. From an empty
`build/`, `make signoff` ran the flow, the views and the own checks in about 95 minutes
on 8 flow threads (run 15). The ECO stage with everything after it, the sign-off run
included, took 28 minutes (run 16). The sign-off run itself takes about 10 minutes on 14 threads. `SIGNOFF_FLAGS` takes `--record` or
`--release`, not both: the sign-off command refuses a release that writes its own
record.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from a full run is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, for synthesis and the ASAP7 platform), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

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
