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
NCOs and loop filters (orange, teal) north of the centre, the reduction tree with its
ring of sums (dark red) east of the centre, and the combiner lanes in the east half.
Drawn by `scripts/layout_picture.py` (`make picture`) from run 25, with the spare cells
in cyan.

## Status

**Release 1.5, signed off.** Release 1.5 is laid out anew by the full flow from `rtl/`
and carries one change on release 1.4, a mend of the RTL with bench rounds that failed
before it. At the strobe that enables the combiner the frame timer now takes
`CASCADE_LAG` once, so a lag write whose AW/W handshake comes two cycles before that
strobe no longer puts the first own beat on the old lag and the rest of the period on
the new one (`test=lag_change`, rounds with the handshake at every offset from seven
cycles before the strobe to three after it).

Run 25 built it from a clean checkout of commit 96ee3c6 with `build/` empty. It stopped
twice in the flow and once at sign-off, and each fix was resumed in the same build from
the stage that it changed (commits 521d4c0, c396964 and 1525935, which change the tree
stage, a bad case of `make top-check-bad` and the ECO stage, beside the bench, model and
documents). The sign-off run from 1525935 gave SIGNOFF PASS with `--record` (28 checks
passed), whose figures are in `runs/signoff.csv` as of commit 28d3a7d, and `signoff run
signoff/valleybrook.toml --release` from that commit gave SIGNOFF PASS (29 checks passed). The record is
`runs/25_release_1_5.rst`. `signoff/pending` is empty, and `signoff lock` passes with
the locked testbench. The `valleybrook_eco` rows of `runs/signoff.csv` are those of the
metal-only trial on release 1.3 (run 21).

Release 1.3.1 put the cascade saturation status into the 1.3 base in the metal layers
alone and was not signed off (runs 22 and 23). Its scripts, the change in
`eco/cascade_sat/` and the metal-only stage, stay in `eco/` and run at commit cb23255.
Earlier releases stay buildable by commit: release 1.4 at c9c6585 (built from 2efa9a4,
record `runs/24_release_1_4.rst`), release 1.3 at 66a5044 (built from 816635a, record
`runs/20_release_1_3.rst`), release 1.2 at b68af86 (built from 06bbc44, record
`runs/17_release_1_2.rst`), release 1.1 at 0378e27 (record `runs/16_release_1_1.rst`)
and release 1.0 at d9c0b2d (record `runs/13_release.rst`), each with `git checkout
COMMIT && make signoff`.

What release 1.5 changed in the flow:

* The tree stage moves a leaf buffer that stands more than 20 um from the centre of its
  registers to that centre, with its net's dummy loads. In the first pass of run 25 the
  tree builder had left a leaf of the NCO bank's snap gate 33 um from its registers,
  and the routed leaf read 65.9 ps of clock slew at SS.
* The ECO stage sizes a clock gate whose gated net reaches more than 20 um from ICGx1
  to ICGx2. The leaf split had put a buffer of the sample input gate 30 um from the
  gate, and its port registers were clocked 48.9 ps after the mean of the port
  registers at SS, over the 40.7 ps limit.
* `make top-check-bad` times its skewed `axil_clk` case at FF, where the crossings keep
  the least hold.

| Figure (sign-off unless noted) | Release 1.3 (run 20) | Release 1.4 (run 24) | Release 1.5 (run 25) |
| --- | --- | --- | --- |
| Setup slack, SS | +20.3 ps | +20.5 ps | +20.2 ps |
| Hold slack, SS / TT / FF | +4.2 / +6.0 / +3.0 ps | +15.7 / +8.0 / +3.0 ps | +10.4 / +6.9 / +3.1 ps |
| Crossings with the 15 ps pin skew, worst hold SS / FF (flat row, a slice alone) | not timed | +31.6 / +4.8 ps | +24.1 / +7.4 ps |
| Register clock pin slew, TT | 37.7 ps | 45.5 ps | 36.8 ps |
| SRAM clock pin slew, TT (census) | 25.7 ps | 25.5 ps | 25.4 ps |
| Register clock skew | 53.1 ps | 42.0 ps | 36.7 ps |
| Port register skew (limit 40.7 ps) | 28.9 ps | 18.8 ps | 18.8 ps |
| Power, SS, workload run (1.3 was held to at most 59.8 mW) | 59.6 mW | 60.8 mW | 61.0 mW |
| Hold delay cells and buffers in use (flow) | 871 | 929 | 996 |
| Of them asked for by no check (census) | 322 | 257 | 410 |
| Spare cells (scan flops), area | 731 (86), 96.2 um2 | 748 (88), 98.5 um2 | 748 (88), 98.5 um2 |
| Farthest row site from a spare cluster (target 20 um) | 19.36 um | 19.50 um | 19.51 um |
| SLVT share | 0.8% | 0.7% | 0.8% |
| Placed cells; wire | 59,070; 303.9 mm | 59,834; 313.7 mm | 59,763; 313.0 mm |

Missed, kept as listed:

* Power at SS in the workload run is 61.0 mW, 1.2 mW over the 59.8 mW that release 1.3
  was held to (60.8 mW in 1.4). The ring of 26 sums and the rest of the reduction
  tree's registers took 0.74 mW of it in 1.4; the rise against 1.3 was not broken down
  further (run 24 record).
* At most 800 hold delay cells and buffers, and fewer than 200 asked for by no check
  once extracted (targets of release 1.2): 996 and 410 in 1.5. Of the 996, 541 drive an
  inverter (most between a flop's inverted output and an inverter ahead of a D pin or
  an SRAM write input) and 185 a scan input. Of the 410, 259 stand ahead of an
  inverter, 52 on scan inputs and 50 on SRAM inputs (hold census of run 25). The rise
  from 257 in 1.4 was not traced. Four different repair settings in runs 16 and 17
  gave 990 to 1,184.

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
  occurred in runs 12 to 25, so it has not run on this design since it changed.
* The base flow's ECO stage takes the spacing rule off the clock nets before it
  routes (265 nets in runs 24 and 25). `scripts/check_clock_spacing.py`, run by hand on run
  24's final database over the 40 ECO nets that the route change report names (of 117
  changed or added), found 86 shapes closer to a clock wire than the clock rule (36 nm
  on M2 and M3, 48 nm on M4 and M5), at 18 and 24 nm at the least, and failed on the 51
  of them that lie away from a pin landing. Sign-off's DRC passes them. It was not
  run on run 25's database.
* No bench run rewrites a weight while `CASCADE_LAG` is above 0, so the weight write
  bound of 16 + `CASCADE_LAG` cycles is not tested at its edge.
* The bench runs the eight-antenna build alone. The build with `ANTENNAS` = 6 is not
  simulated, with the lag mend or without it.
* The rounds of `test=lag_change` around the enabling strobe clear the combiner again
  about 50 cycles before the next strobe, so a lag change at a strobe that finds the
  combiner on is not run by them. With the combiner left on, the model switched lag one
  beat earlier than the slice does, which the interface specification allows (a beam
  left out or sent twice in that period), so the model is stricter than the
  specification there.
* The flow has no check of its own on port register skew. In run 25 the miss of the
  first routed database came to light only at sign-off.
* The bench built with Verilator over the cell models of
  `scripts/xprop_cell_models.py`, as `make cascade-sat-bench-bad` builds it, failed
  `test=lag_change` on the mended RTL where sign-off's own build of the bench passes.
  With sign-off's model of ICGx1 in place of that file's the run passed, so the
  difference lies in that file's ICGx1 model under Verilator. The four-state and scan
  simulations run the file under Icarus. It was not investigated further.

The outline is the one the specification derives (die 190.080 x 136.080 um, core
190.080 x 135.000 um), frozen at RTL freeze.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty; at least +16 ps kept for a metal-only change | setup slack +20.2 ps (SS, functional and shift) | sign-off, run 25 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 25 |
| Clock pin skew | `clk` and `axil_clk` of a slice up to 15 ps apart either way, SS and FF | crossings timed with 40 ps setup and 23 ps hold uncertainty: worst hold +24.1 ps SS, +7.4 ps FF | sign-off and `make top-check`, run 25 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | SS +10.4 ps, TT +6.9 ps, FF +3.1 ps (the flow aims at +2 ps at FF) | sign-off, run 25 |
| Slew | at most 0.32 ns | no pin over (worst 0.290 ns at SS) | sign-off `electrical`, run 25 |
| Clock pin slew | at most 60 ps at TT, registers and SRAMs | registers 36.8 ps (sign-off `clocks`); SRAMs 25.4 ps (census) | run 25 |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 25 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | 18.8 ps | sign-off `clocks`, run 25 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,534 synthesized, 59,763 placed with scan, tree, buffers and 748 spares | sign-off `size` and `check_vt_mix`, run 25 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.48% | `check_floorplan`, run 25 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 25 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 25 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 25 |
| SLVT share | at most 25% of cells | 0.8% | `check_vt_mix`, run 25 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% VDD, 1.01% VSS, at 61.0 mW | sign-off `ir`, run 25 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 25 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.8% branches | sign-off `coverage`, run 25 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants`, run 25 |
| Scan | full scan, chains of at most 600 | 16 chains (532 to 544 flops, and 284 on `axil_clk`, spare flops included), shift simulated | `make scan-sim`, run 25 |
| Reset | no control output unknown after reset | passed on the routed netlist | `make xprop`, run 25 |
| Eight slices in a row | reserved tracks clear, cascade met at SS and FF | passed; from the views hold +177.5 ps SS, +84.2 ps FF | `make top-check`, run 25 |
| Row timed flat | setup and hold met at SS and FF on every path, 50 ps neighbour skew, 15 ps pin skew inside each slice | worst setup +20.2 ps SS, worst hold +3.1 ps FF (inside a slice), hop hold +5.3 ps FF with the neighbour skew | `make top-check`, run 25 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates. Every figure in the two tables for release 1.5 comes from run 25 (the
build of commit 96ee3c6 resumed at 1525935), and the bench rows from the sign-off
command in that run.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the eleven bench
runs, coverage and mutants, synthesizes and places the block, holds the
placed database to its constraints with `signoff run --early`, runs the floorplan
and scan check (and its planted faults), the four-state reset simulation (and its
planted fault), and the project's own checks on their bad inputs. Through `.ci/run` on
a clean clone, with 12 threads and an empty `HOME`, it took 21 minutes at commit c396964.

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
in 2 h 40 min on 8 flow threads (run 24, with a CI run at 4 threads on the machine for
its first half hour). The sign-off run itself takes about 17 minutes on 8 threads. `SIGNOFF_FLAGS` takes `--record` or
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
