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
NCOs and loop filters (orange, teal) in the north-east, the reduction tree with its
ring of sums (dark red) at the centre, and the combiner lanes in the east half. Drawn
by `scripts/layout_picture.py` (`make picture`) from run 24, with the spare cells in
cyan.

## Status

**Release 1.4, signed off.** Release 1.4 is laid out anew by the full flow from `rtl/`
and carries three changes on release 1.3:

* `STATUS[23:16]` (`CASCADE_SAT`): eight sticky W1C bits, one a beam, set when a valid
  beat of the beam leaves on `cas_out` with its I or Q clamped to 26 bits. `IDENT`
  still reads revision 0x01.
* Two mends of the RTL, each with a bench run that failed before it. The AXI4-Lite
  front end counts an access only at the edge where its valids and readies are high
  together, so a write or read cut by `axil_rst_n` between its ready edge and the next
  changes nothing (`test=axil_reset_cut`). Every own sum is formed on fixed slots of
  the period counter and kept in a ring of 26 sums that the cascade reads at its lag,
  so a `CASCADE_LAG` written just before the strobe that enables the combiner gives
  every own beat the sum of its own aligned time (`test=lag_change`). A weight write
  now reaches the beats that leave 16 + `CASCADE_LAG` cycles after its BVALID (16
  before).
* A clock pin skew budget: the top may deliver `clk` and `axil_clk` of one slice up to
  15 ps apart either way at SS and FF. Both SDC files time the paths between the two
  clocks with 15 ps more uncertainty, and the flat row of `make top-check` times each
  slice's crossings with it.

Run 24 built it from a clean checkout of commit 2efa9a4 with `build/` empty (`make
signoff`, 8 flow threads, 2 h 40 min with the sign-off run). The sign-off gave SIGNOFF
PASS with `--record` (28 checks passed), whose figures are in `runs/signoff.csv` as of
commit c9c6585, and `signoff run signoff/valleybrook.toml --release` from that commit
gave SIGNOFF PASS (29 checks passed). The record is `runs/24_release_1_4.rst`.
`signoff/pending` is empty, and `signoff lock` passes with the locked testbench. The `valleybrook_eco` rows of
`runs/signoff.csv` are those of the metal-only trial on release 1.3 (run 21).

Release 1.3.1 put the cascade saturation status into the 1.3 base in the metal layers
alone and was not signed off (runs 22 and 23). Its scripts, the change in
`eco/cascade_sat/` and the metal-only stage, stay in `eco/` and run at commit cb23255.
Earlier releases stay buildable by commit: release 1.3 at 66a5044 (built from 816635a,
record `runs/20_release_1_3.rst`), release 1.2 at b68af86 (built from 06bbc44, record
`runs/17_release_1_2.rst`), release 1.1 at 0378e27 (record `runs/16_release_1_1.rst`)
and release 1.0 at d9c0b2d (record `runs/13_release.rst`), each with `git checkout
COMMIT && make signoff`.

What release 1.4 changed in the flow:

* The tree stage splits the net above a slow leaf of four sinks or fewer, whose slew
  comes from that net's load, and takes up to six split passes. Run 24 used six, for a
  one-sink leaf of the lane word's gated tree.
* The route stage keeps the 25 ps setup uncertainty on the SRAM clock pins beside their
  wider hold figure.
* The constraints carry the pin skew budget as inter-clock uncertainty (40 ps setup,
  23 ps hold between `clk` and `axil_clk`), in both modes.

| Figure (sign-off unless noted) | Release 1.2 (run 17) | Release 1.3 (run 20) | Release 1.4 (run 24) |
| --- | --- | --- | --- |
| Setup slack, SS | +8.1 ps | +20.3 ps | +20.5 ps |
| Hold slack, SS / TT / FF | +10.1 / +5.9 / +3.0 ps | +4.2 / +6.0 / +3.0 ps | +15.7 / +8.0 / +3.0 ps |
| Crossings with the 15 ps pin skew, worst hold SS / FF (flat row, a slice alone) | not timed | not timed | +31.6 / +4.8 ps |
| Register clock pin slew, TT | 31.9 ps | 37.7 ps | 45.5 ps |
| SRAM clock pin slew, TT (census) | 66.3 ps | 25.7 ps | 25.5 ps |
| Register clock skew | 49.7 ps | 53.1 ps | 42.0 ps |
| Port register skew (limit 40.7 ps) | 18.9 ps | 28.9 ps | 18.8 ps |
| Power, SS, workload run (1.3 was held to at most 59.8 mW) | 59.3 mW | 59.6 mW | 60.8 mW |
| Hold delay cells and buffers in use (flow) | 1,026 | 871 | 929 |
| Of them asked for by no check (census) | 489 | 322 | 257 |
| Spare cells (scan flops), area | none | 731 (86), 96.2 um2 | 748 (88), 98.5 um2 |
| Farthest row site from a spare cluster (target 20 um) | none | 19.36 um | 19.50 um |
| SLVT share | 0.8% | 0.8% | 0.7% |
| Placed cells; wire | 58,459; 299.5 mm | 59,070; 303.9 mm | 59,834; 313.7 mm |

Missed, kept as listed:

* Power at SS in the workload run is 60.8 mW, 1.0 mW over the 59.8 mW that release 1.3
  was held to. The ring of 26 sums and the rest of the reduction tree's 1,333 registers
  take 0.74 mW of it; the rise against 1.3 was not broken down further (run 24 record).
* At most 800 hold delay cells and buffers, and fewer than 200 asked for by no check
  once extracted (targets of release 1.2): 929 and 257 in 1.4. Of the 929, 497 drive an
  inverter (most between a flop's inverted output and an inverter ahead of a D pin or
  an SRAM write input) and 193 a scan input (hold census of run 24). Four different
  repair settings in runs 16 and 17 gave 990 to 1,184.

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
  occurred in runs 12 to 24, so it has not run on this design since it changed.
* The base flow's ECO stage takes the spacing rule off the clock nets before it
  routes (265 nets in run 24). `scripts/check_clock_spacing.py`, run by hand on run
  24's final database over the 40 ECO nets that the route change report names (of 117
  changed or added), found 86 shapes closer to a clock wire than the clock rule (36 nm
  on M2 and M3, 48 nm on M4 and M5), at 18 and 24 nm at the least, and failed on the 51
  of them that lie away from a pin landing. Sign-off's DRC passes them.
* No bench run rewrites a weight while `CASCADE_LAG` is above 0, so the weight write
  bound of 16 + `CASCADE_LAG` cycles is not tested at its edge.
* The bench runs the eight-antenna build alone. The build with `ANTENNAS` = 6 is not
  simulated.

The outline is the one the specification derives (die 190.080 x 136.080 um, core
190.080 x 135.000 um), frozen at RTL freeze.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty; at least +16 ps kept for a metal-only change | setup slack +20.5 ps (SS, functional and shift) | sign-off, run 24 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 24 |
| Clock pin skew | `clk` and `axil_clk` of a slice up to 15 ps apart either way, SS and FF | crossings timed with 40 ps setup and 23 ps hold uncertainty: worst hold +31.6 ps SS, +4.8 ps FF | sign-off and `make top-check`, run 24 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | SS +15.7 ps, TT +8.0 ps, FF +3.0 ps (the flow aims at +2 ps at FF) | sign-off, run 24 |
| Slew | at most 0.32 ns | no pin over (worst 0.288 ns at FF) | sign-off `electrical`, run 24 |
| Clock pin slew | at most 60 ps at TT, registers and SRAMs | registers 45.5 ps (sign-off `clocks`); SRAMs 25.5 ps (census) | run 24 |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 24 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | 18.8 ps | sign-off `clocks`, run 24 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,875 synthesized, 59,834 placed with scan, tree, buffers and 748 spares | sign-off `size` and `check_vt_mix`, run 24 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.62% | `check_floorplan`, run 24 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 24 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 24 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 24 |
| SLVT share | at most 25% of cells | 0.7% | `check_vt_mix`, run 24 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% VDD, 1.01% VSS, at 60.8 mW | sign-off `ir`, run 24 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 24 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.8% branches | sign-off `coverage`, run 24 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants`, run 24 |
| Scan | full scan, chains of at most 600 | 16 chains (533 to 546 flops, and 284 on `axil_clk`, spare flops included), shift simulated | `make scan-sim`, run 24 |
| Reset | no control output unknown after reset | passed on the routed netlist | `make xprop`, run 24 |
| Eight slices in a row | reserved tracks clear, cascade met at SS and FF | passed; from the views hold +181.2 ps SS, +88.2 ps FF | `make top-check`, run 24 |
| Row timed flat | setup and hold met at SS and FF on every path, 50 ps neighbour skew, 15 ps pin skew inside each slice | worst setup +20.5 ps SS, worst hold +3.0 ps FF (inside a slice), hop hold +7.8 ps FF with the neighbour skew | `make top-check`, run 24 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates. Every figure in the two tables for release 1.4 comes from run 24 (the
clean build of commit 2efa9a4), and the bench rows from the sign-off command in that
run.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the eleven bench
runs, coverage and mutants, synthesizes and places the block, holds the
placed database to its constraints with `signoff run --early`, runs the floorplan
and scan check (and its planted faults), the four-state reset simulation (and its
planted fault), and the project's own checks on their bad inputs. Through `.ci/run` on
a clean clone, with 12 threads and an empty `HOME`, it took 19 minutes at commit 8524ab6.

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
