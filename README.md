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
(`make picture`) from run 11.

## Status

The block is **not signed off**. Run 11 rebuilt it from an empty `build/`
(RTL and flow of commit 351cda5): synthesis, placement, clock tree and route
ended with no router marker, but the ECO stage did not finish (its detailed
route stopped on pins without access points, and its full route left 892
markers, see `runs/11_release.rst`). The routed database before the ECO,
copied as the final one by hand, was then signed off. That run ended SIGNOFF
FAIL with 26 checks passed and three failed, each of whose items now stands in
`signoff/pending` with its figure and cause:

* `slack`: hold misses by 4.3 ps at SS and 0.3 ps at FF, two endpoints each, in
  both modes (AXI4-Lite read data and the angle detector). Extraction gave
  these paths up to 10 ps less than the global route's estimate.
* `electrical`: 46 pins over the 0.32 ns slew limit (worst 0.346 ns at SS).
* `record`: the cell area differs from the figures recorded from run 08.

These are exactly what the ECO stage mends. The check of the routed netlist
against the RTL now passes, as do DRC, LVS, routing, setup, the grid and the
static drop. The own checks passed on the same database: reserved M7 tracks,
SLVT share 8.9%, floorplan and scan targets, scan shift through all 16 chains,
and the four-state reset simulation of its netlist. The hand-off views of run 11
were not built, so the hand-off checks and the integration notes still rest on
the views of run 08, and there is no release yet.

The RTL was frozen as of commit 5979dfb and changed once after it, so that
synthesis keeps the register names that the sign-off check pairs. The outline
is the one the specification derives (die 190.080 x 136.080 um, core 190.080 x
135.000 um).

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty | setup slack +27.8 ps (SS, both modes) | sign-off, run 11 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 11 |
| Hold | met at SS and FF, 8 ps uncertainty | SS -4.3 ps, FF -0.3 ps (2 endpoints each) | sign-off, run 11 (open) |
| Slew | at most 0.32 ns | 46 pins over, worst 0.346 ns | sign-off `electrical`, run 11 (open) |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 11 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | passed (23.3 ps) | sign-off `clocks`, run 11 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,307 synthesized, 62,777 placed with scan, tree and buffers | sign-off `size`, run 11 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.1% | `check_floorplan`, run 04 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 11 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 11 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 11 |
| SLVT share | at most 25% of cells | 8.9% | `check_vt_mix`, run 11 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% (6.8 mV) at 60.8 mW | sign-off `ir`, run 11 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 11 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | sign-off `coverage`, run 11 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants`, run 11 |
| Scan | full scan, chains of at most 600 | 16 chains (506 to 507 flops, 262 on `axil_clk`), shift simulated | `make scan-sim`, run 11 |
| Reset | no control output unknown after reset | passed on the routed netlist | `make xprop`, run 11 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates.

The sign-off figures of run 11 come from the routed database before the ECO, at
commit 351cda5. The power counts the SRAMs about twice: the locked limits add
3 mW to every SRAM on top of what its Liberty view states, so the drop is
measured at a higher power than the requirement asks.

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
`build/` the flow reaches the routed database in about 70 minutes on 8 flow
threads, and the ECO's route takes about an hour more.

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
