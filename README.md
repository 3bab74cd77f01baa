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
(`make picture`) from run 13.

## Status

**Release 1.0, signed off.** Run 13 built the block from a clean checkout of
commit 5eec62a with `build/` empty (`make signoff`, 8 flow threads): synthesis,
placement, clock tree, route and the ECO on the routed database, GDS, the
hand-off views and the own checks, in 85 minutes. The sign-off command then
ran on that build twice: with `--record` (SIGNOFF PASS, 28 checks passed), whose
figures are in `runs/signoff.csv` as of commit d9c0b2d, and with `--release`
from that commit (SIGNOFF PASS, 29 checks passed, nothing open). `make signoff
SIGNOFF_FLAGS=--release` at commit bb9848a on the same build reran no stage,
passed the own checks again and gave SIGNOFF PASS. The record is
`runs/13_release.rst`. `signoff/pending` is empty.

The own checks passed on the same database: reserved M7 tracks, SLVT share,
floorplan and scan targets, scan shift through all 16 chains, the four-state
reset simulation, the views against each other, and eight slices in a row built
from the views.

Open, and not part of the sign-off:

* The DRC deck runs on 56 of the die's 280 windows that the sign-off command
  samples; the whole die was not run.
* Paths through the SRAMs rest on their typical-only timing view, with a 10%
  derate, and the SRAM power on the 3 mW that the limits add to the Liberty
  figure, so the power and the drop count the SRAMs about twice.
* The eight-slice check times the cascade with the Liberty views; flat timing of
  eight netlists with their SPEF was not run. The flow aims at +5 ps of hold at
  FF (+5.6 ps reached), since flat timing of a top can read hold inside a block a
  few ps worse than the block alone.
* The ECO stage's retry on a pin without an access point (DRT-1231) did not
  occur in runs 12 and 13 and so has not run on this design since it changed.

The RTL was frozen as of commit 5979dfb and changed once after it, so that
synthesis keeps the register names that the sign-off check pairs. The outline
is the one the specification derives (die 190.080 x 136.080 um, core 190.080 x
135.000 um).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty | setup slack +24.5 ps (SS, functional) | sign-off, run 13 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 13 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | SS +7.9 ps, TT +9.1 ps, FF +5.6 ps (the flow aims at +5 ps at FF) | sign-off, run 13 |
| Slew | at most 0.32 ns | no pin over | sign-off `electrical`, run 13 |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 13 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | 23.3 ps | sign-off `clocks`, run 13 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,307 synthesized, 62,928 placed with scan, tree and buffers | sign-off `size`, run 13 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.1% | `check_floorplan`, run 13 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 13 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 13 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 13 |
| SLVT share | at most 25% of cells | 8.9% | `check_vt_mix`, run 13 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% VDD, 1.01% VSS, at 60.8 mW | sign-off `ir`, run 13 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 13 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | sign-off `coverage`, run 13 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants`, run 13 |
| Scan | full scan, chains of at most 600 | 16 chains (506 to 507 flops, 262 on `axil_clk`), shift simulated | `make scan-sim`, run 13 |
| Reset | no control output unknown after reset | passed on the routed netlist | `make xprop`, run 13 |
| Eight slices in a row | reserved tracks clear, cascade met at SS and FF | passed; hold +207.0 ps SS, +98.9 ps FF | `make top-check`, run 13 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates. Every figure in the table comes from run 13 (build of commit
5eec62a) but the bench rows, which the sign-off command also ran in that run.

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

`build/` may be a link to a folder elsewhere. Nothing under it is committed. From an empty
`build/`, `make signoff` ran the flow, the views and the own checks in 85 minutes on
8 flow threads (run 13); the ECO stage takes about 20 of them. The sign-off run
itself takes about 10 minutes on 14 threads. `SIGNOFF_FLAGS` takes `--record` or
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
