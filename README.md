# Valleybrook-BF

Valleybrook-BF is one receive beam combiner slice of a 64T64R radio unit. It takes
eight antenna streams of 16-bit I/Q samples at 122.88 MS/s, removes each antenna's
phase and frequency drift with a second-order tracking loop locked to a pilot,
aligns the antennas over up to 255 samples of skew, and forms eight beams with
8-bit complex weights. Each beam is added to the previous slice's partial sum, so a
chain of eight slices forms the beams of 64 antennas. It is one flat ASAP7 block,
`valleybrook`, at 1.2288 GHz, with six fakeram_256x64 SRAMs.

![Layout](doc/layout.png)

The routed block, 190.08 x 136.08 um, with the SRAMs in dark grey and the cells
coloured by unit where synthesis kept the unit's name (the rest in light grey).
The alignment buffers stand at the west corners and the weight banks on the
north and south edges. The NCOs and loop filters (orange, teal) lie in the
north-east, the derotator (yellow) in the west and the combiner lanes (magenta)
in the east half. Drawn by `scripts/layout_picture.py` (`make picture`) from
run 08.

## Status

The block is **not signed off**. The last full sign-off run is run 08 (commit
c398a08), which ended SIGNOFF OPEN with hold at FF 2.5 ps short on two SRAM
write data inputs and 382 registers that the check of the netlist against the
RTL could not pair. The figures in the table below come from that run.

Since then the RTL writes those registers as synthesis keeps them (the rtl
check passes on the new synthesized and placed netlists), the SRAMs are clocked
ahead of the flops that feed them, the hold margins are cut to what extraction
needs, and the ECO stage mends the routed database. Run 11 rebuilds the block
from an empty `build/` with all of this (flow at commit 351cda5). It routed with
no marker, setup +27.8 ps at SS and 5,167 hold buffers (8,587 in run 08). Its
extracted hold was -4.3 ps at SS and -2.7 ps at FF before the ECO, whose
incremental route stopped four times on pins without access points and now
routes every signal net again. That route and the sign-off of run 11 had not
ended when these figures were written; `runs/11_release.rst` has what ran.
`signoff/pending` is empty because no sign-off has yet run on this RTL.

The RTL was frozen as of commit 5979dfb and changed once after (the register
naming above), with the outline that the specification derives (die 190.080 x
136.080 um, core 190.080 x 135.000 um). The hand-off views that `make views`
writes do not come from a passing run yet.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock `clk` | 813.8 ps (1.2288 GHz), SS, 5% OCV, 25 ps setup uncertainty | setup slack +33.9 ps (SS, both modes) | sign-off, run 08 |
| Clock `axil_clk` | 1,627.6 ps (clk/2) | met in both modes | sign-off, run 08 |
| Hold | met at SS and FF, 8 ps uncertainty | SS +26.2 ps, FF -2.5 ps (2 endpoints) | sign-off, run 08 (open) |
| Port budgets | sample stream 330 ps, cascade 370 ps, AXI4-Lite 810 ps | SDC checked, paths met | sign-off, run 08 |
| Port registers | within 5% of the period (40.7 ps) of the mean arrival | passed | sign-off `clocks`, run 08 |
| Loop update | at most 30 cycles | 30 cycles | bench `test=workload` |
| Cascade in to out | at most 4 cycles | 4 cycles | bench `test=workload` |
| Beam rate | 8 beams at 122.88 MS/s (983.04 MS/s) | 983.04 MS/s | bench `test=workload` |
| Cells | about 52,000 | 57,209 synthesized, 66,075 placed with scan, tree and buffers | sign-off `size`, run 08 |
| Outline | 1.4 to 1 at 46% starting utilization | 1.397, 46.1% | `check_floorplan`, run 04 |
| Pin edges | stream and cascade in west, cascade out east, AXI4-Lite north | passed | `check_floorplan`, run 04 |
| Signal layers | M1 to M7, M8 and M9 for supplies | passed | sign-off `routing`, run 08 |
| Reserved M7 tracks | no shape within 48 nm of every third track | passed, 990 tracks | `check_m7_tracks`, run 08 |
| SLVT share | at most 25% of cells | 6.2% | `check_vt_mix`, run 08 |
| Static IR drop | within 2% per rail, SRAMs at 3 mW | 1.08% (6.8 mV) at 60.6 mW | sign-off `ir`, run 08 |
| DRC and LVS | no class of error beyond a stock block's | passed, no router or deck marker | sign-off, run 08 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.6% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off `mutants` |
| Scan | full scan, chains of at most 600 | 16 chains (506 to 507 flops, 262 on `axil_clk`), shift simulated | `make scan-sim`, run 08 |
| Reset | no control output unknown after reset | passed on the final netlist | `make xprop`, run 08 |

Slack, drop and power come from the sign-off command on the routed, extracted
database. Figures through the SRAMs rest on their typical-only timing view and
are estimates.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the eight
bench runs, coverage and mutants, synthesizes and places the block, holds the
placed database to its constraints with `signoff run --early`, runs the floorplan
and scan check (and its planted faults), the four-state reset simulation (and its
planted fault), and the project's own checks on their bad inputs. Through `.ci/run` on a clean clone,
with 12 threads, it took 12 minutes.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | sign-off's bench check alone (about a minute) |
| `make mutants` | bench and mutants |
| `make coverage` | line and branch coverage of the bench |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage; each stage reruns when its inputs' content changes |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/views/` |
| `make own-checks` | reserved M7 tracks and SLVT share on the final database, scan shift through every chain of it, four-state reset simulation of the final netlist, and the hand-off checks |
| `make check-views` | the views held to each other: outline, pins and layers of LEF and GDS, supply straps, pins clear of obstructions, reserved M7 tracks, Liberty and netlist pins |
| `make top-check` | eight slices in a row from the views: reserved M7 tracks over the row, cascade setup and hold between neighbours at SS and FF |
| `make check-views-bad`, `make top-check-bad` | the same checks on planted faults, each of which must fail |
| `make signoff` | everything from a clean checkout to GDS and the views, the own checks, then the full sign-off run |
| `make picture` | the layout picture above, from the final database |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.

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
