# TRU, the temporal reprojection reuse unit

TRU sits between the pre-pass and the shader dispatcher of one shader cluster
of an automotive cockpit GPU. For each quad it follows every pixel's motion
vector into last frame's history, filters a 2 x 2 history footprint out of a
64 x 64 pixel window held in 16 SRAM macros, tests depth and color bounds, and
tells the dispatcher which pixels to reshade and at which coarse rate for each
8 x 8 block. It writes the new history back out through four more macros,
merging the reused colors with the shaded colors that come back. It takes one
quad per cycle with a fixed latency of 15 cycles. It is one flat ASAP7 block
that meets setup and hold at 1.35 GHz at SS with a 15-year aging grade.
Release 1.3 is commit 1cc8e18, release 1.2 commit 86edcd6, release 1.1 commit
d572c90 and release 1.0 commit 42e3902 (see below and doc/release.rst).

![Floorplan of run 20: the units' cells in colour (front end and register port green, fill buffer yellow, window cyan, crossbar magenta, filters red, tests and rate select dark green, writeback purple), macro outlines, and the upper clock nets in blue](doc/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst.

## Targets and results

Figures are from run 20, the release 1.3 layout that `make signoff` built
from a clean checkout of commit 1cc8e18, read by the sign-off command's whole
run on it unless the source column names our own script or the bench, beside
those of run 18, the release 1.2 layout. runs/signoff_release.rst has the
sign-off record, runs/recovery.rst the area and power work, runs/README.rst
every run, and doc/release.rst the releases.

| target | limit | release 1.3 (run 20) | release 1.2 (run 18) | source |
| --- | --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +6.9 ps at SS (TT +97.1 ps, FF +139.3 ps) | +3.1 ps (TT +97.4, FF +138.4) | sign-off slack |
| worst setup from a flop to a flop, SS | slack at least 0 | +13.4 ps, from `u_crossbar/tap_ctx[18]` into `g_lane[1].u_filter/row_top[54]` | not read | scripts/aged_timing.tcl |
| hold at SS and FF, both modes | slack at least 0 | +6.5 ps at FF, +13.4 ps at SS | +2.5 ps at FF, +7.1 ps at SS | sign-off slack |
| our aged timing at SS and FF | slack at least 0 | setup +6.9 ps at SS, hold +6.5 ps at FF | +3.1 ps, +2.5 ps | scripts/aged_timing.tcl |
| power at the workload, TT | at most 161 mW for 1.3 | 127.9 mW | 175.3 mW | sign-off power |
| logic cells after layout | at most 115,000 for 1.3 | 124,280 (missed) | 134,582 | sign-off placement, scripts/vt_mix.tcl |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | same | bench workload |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | same | bench workload |
| data slew | 100 ps | no pin over at any corner, worst 91.7 ps at SS | worst 92.7 ps | sign-off electrical |
| clock slew at the registers | 50 ps | 31.3 ps at TT | 33.7 ps | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 47.3 ps at SS | 48.1 ps | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | all 1,009 | all 977 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 26.2 ps at SS | 19.2 ps | sign-off clocks |
| static IR drop per rail | 3% | VDD 1.56%, VSS 2.15% (15.0 mV) at 127.9 mW | VDD 1.79%, VSS 1.87% | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | same | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 21.0% | 14.4% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | 336.69 x 225.18 um, 1.495, 75,816 um2 | same | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 84,297 cells at synthesis | 84,387 | synthesis |
| scan | chains of at most 500 flops | 60 chains, longest 479, shift passes | same | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 97.1%, 30 of 30 and 20 of 20 | same | sign-off coverage, mutants |
| equivalence of the routed netlist | proved | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Run 20 is signed off. `make signoff` from a clean checkout of commit 1cc8e18
with an empty build folder built run 20 and ended **SIGNOFF PASS tru: 29
passed** (five checks not applicable), the record check against the committed
runs/signoff.csv included, and then our checks passed: the clock tree's slew
and layers, aged timing, Vt mix, scan shift and the reset simulation
(runs/signoff_release.rst). It took 76 minutes.

Release 1.3 recovers power and area from release 1.2 (runs/recovery.rst). Each
SRAM wrapper now gates its macro's clock with the macro's chip enable, because
the macros' clock pins drew 72.6 mW on every edge whether the macro was used
or not. The clock tree is built of SLVT buffers, which was also the cause of
the deep tree that the register copies had led to: left to choose, the tree
builder had taken RVT buffers. Setup repair after the tree runs without its
buffering pass, which had rebuilt the buffer trees of whole nets, and
`scan_en`, which no sign-off mode times, has a placed tree of large leaves.
The scan chains start and end on flops near the mean clock arrival, so that
their port paths stay within the port skew limit. Against release 1.2 the
power fell by 27% and the logic cells by 7.7%, with more setup and hold slack.

Closed on run 20's whole run: the bench in twelve runs, coverage, mutants,
gate-level simulation of the synthesized and the routed netlist, equivalence,
structure, size, placement, macros, grid, crossings, routing with no router
fault, DRC in the judged rules, LVS, parasitics, corners, clocks, the
constraints checks, power, IR drop, data slew and load, the goals (512 for
throughput, 15 cycles of latency, the frozen outline) and setup and hold slack
in both modes at SS, TT and FF. The plan's placed clock trunk is replaced by
the tree builder's tree, which meets the two requirements that the trunk was
for (the specification's clock tree section). Hold at FF is now +6.5 ps, which
leaves the 4 to 6 ps that flat timing of a chip can read worse inside a block,
so that open item is closed. The register copies are not in the RTL: with the
SLVT tree they gave the normal tree but no fewer cells.

Not met or open:

* The logic cells are 124,280, above the 115,000 that release 1.3 aimed at.
  The trials that went further (signal wires estimated on M4: 116,906 cells
  after the tree) did not close hold and setup in the routed ECO. What is left
  is mostly slew repair at placement (15,963 buffers), setup repair (9,780
  buffers and 2,488 rebuilt cones) and 7,485 hold cells (runs/recovery.rst).
* The SLVT share rose from 14.4% to 21.0%, within the 25% limit. The SLVT
  tree takes 2,685 cells of it, and setup repair without its buffering pass
  swapped about 6,900 more synthesized gates to SLVT. Leakage rose from 2.89 to
  2.98 mW.
* Global routing ends 96 tracks over (run 18: 12), in the top rows over bank
  0's macro column and at the south end of channel B; the router is clean.
  This open item got worse with release 1.3 and was not fixed before it. The
  same netlist at placement densities from 0.56 to 0.67 gave 14 to 217 tracks,
  and the two lowest did not close the routed ECO (signoff/pending,
  runs/recovery.rst).
* The static IR drop rose from 1.87% to 2.15% (VSS), within the 3% limit.

The RTL was frozen at commit 1905396, with a core of 334.53 x 223.02 um and a
die of 336.69 x 225.18 um at 60.0% starting utilization (see the
specification's RTL freeze section). The clock gate in each SRAM wrapper was
added after the freeze, for the macros' clock power. The figures of the two protocol models
are in runs/model.rst, and the two-lane build is checked by `make lanes2`
(256 cycles a tile, 16 cycles of latency).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage,
mutants), synthesis and the layout at full size through detailed routing with
the routed-design checks, the equivalence check of the routed netlist against
the RTL, the early sign-off on the placed design, and the floorplan check.
`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and our own checks. `make model` runs the two protocol models
(it needs Debian's rumur, outside CI). After `make signoff`, `make views`
writes the hand-off views (GDS with its database and DEF, LEF, aged SS and FF
timing models, netlists, parasitics, constraints and the pin order) into
build/views, and `make views-check` reads each one back. `make lanes2` runs
the workload on a two-lane build. CI takes about 20 minutes (16.5 minutes on a clean clone of release 1.3, with a whole sign-off run beside it).

The project needs the installed tools that tools/README.rst lists (synthesis,
layout, simulation and equivalence), the OpenROAD flow scripts and ASAP7 kit in
`$FLOW_HOME`, OpenROAD (also the extraction of the routed ECO and the views),
KLayout, Verilator, Python 3, and the `signoff` command, which is the project's
sign-off. Build results go to build/, which
may be a link to a cache folder.

| folder | contents |
| --- | --- |
| rtl/ | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| model/ | the reference model, our macro and cell models, the Murphi protocol models |
| tb/, tests/ | the top-level testbench, unit benches, our own test inputs |
| constraints/ | the grade setup and the constraints of each mode |
| flow/ | floorplan, pins, power grid, scan, clock tree, routing and ECO hooks and settings |
| scripts/ | our own checks of what the sign-off command does not measure |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| tools/ | everything that names the tools: commands, synthesis script, versions |
| runs/ | the run table and the record of each run that decided something |
| doc/ | specification, interface, integration notes, design review, verification plan |
