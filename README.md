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
Release 1.2 is commit 86edcd6, release 1.1 commit d572c90 and release 1.0
commit 42e3902 (see below and doc/release.rst).

![Floorplan of run 18: the units' cells in colour (front end and register port green, fill buffer yellow, window cyan, crossbar magenta, filters red, tests and rate select dark green, writeback purple), macro outlines, and the upper clock nets in blue](doc/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst.

## Targets and results

Figures are from run 18, the release 1.2 layout that `make signoff` built
from a clean checkout of commit 86edcd6, read by the sign-off command's whole
run on it unless the last column names our own script or the bench. runs/signoff_release.rst has the
sign-off record, runs/README.rst every run, and doc/release.rst the release.

| target | limit | measured | source |
| --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +3.1 ps at SS (TT +97.4 ps, FF +138.4 ps) | sign-off slack |
| hold at SS and FF, both modes | slack at least 0 | +2.5 ps at FF, +7.1 ps at SS | sign-off slack |
| our aged timing at SS and FF | slack at least 0 | setup +3.1 ps at SS, hold +2.5 ps at FF (equal to sign-off) | scripts/aged_timing.tcl |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | bench workload |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | bench workload |
| data slew | 100 ps | no pin over at any corner, worst 92.7 ps at SS | sign-off electrical |
| clock slew at the registers | 50 ps | 33.7 ps at TT | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 48.1 ps at SS | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | all 977 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 19.2 ps at SS | sign-off clocks |
| static IR drop per rail | 3% | VDD 1.79%, VSS 1.87% (13.1 mV) at 175.3 mW | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 14.4% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | 336.69 x 225.18 um, 1.495, 75,816 um2 | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 84,387 cells at synthesis, 134,582 after layout | synthesis, layout |
| scan | chains of at most 500 flops | 60 chains, longest 479, shift passes | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 97.1%, 30 of 30 and 20 of 20 | sign-off coverage, mutants |
| equivalence of the routed netlist | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Run 18 is signed off. `make signoff` from a clean checkout of commit
86edcd6 with an empty build folder built run 18 and ended **SIGNOFF PASS
tru: 29 passed** (five checks not applicable), the record check against the
committed runs/signoff.csv included, and then our checks passed: the clock
tree's slew and layers, aged timing, Vt mix, scan shift and the reset
simulation (runs/signoff_release.rst).

Run 18 is run 15 with the routed ECO timed on sign-off's own extraction. The
layout tool's extraction leaves out the kit's via resistances, which sign-off
counts, so the flow had read the clock tree a few ps early at FF and hold
better than sign-off. Read with the via resistances, run 15's tree had two pins
at 50.8 and 50.4 ps, over the 50 ps limit. Run 18 meets it (48.1 ps) and
reads hold at FF +2.5 ps against +2.3 ps, for setup at SS of +3.1 ps against
+5.1 ps (runs/hold_margin.rst). Our own checks and the hand-off views now
extract as sign-off does, and read its figures. The timing models' hold
pessimism at the readies and valids (up to 13.5 ps on release 1.1) was traced
to the layout tool timing a gate's inputs that carry one signal as switching
together, and the models now agree with the block within 4.6 ps
(runs/views.rst).

Closed on run 18's whole run: the bench in twelve runs, coverage, mutants,
gate-level simulation of the synthesized and the routed netlist, equivalence,
structure, size, placement, macros, grid, crossings, routing with no router
fault, DRC in the judged rules, LVS, parasitics, corners, clocks, the
constraints checks, power, IR drop, data slew and load, the goals (512 for
throughput, 15 cycles of latency, the frozen outline) and setup and hold slack
in both modes at SS, TT and FF. The plan's placed clock trunk is replaced by
the tree builder's tree, which meets the two requirements that the trunk was
for (the specification's clock tree section).

Open (signoff/pending, each with its figure and what was tried):

* Hold at FF is +2.5 ps. A chip that times TRU flat can read hold inside a
  block a few ps worse than the block alone. A larger margin in the ECO did not
  raise it, because the fill inputs that set it have little setup to give.
* The designed buffer trees on scan_en and test_mode deepened the clock tree
  with the new power grid and are not in the flow. Both nets are left to
  repair, and test_mode is repaired again after routing.
* The register copies for the wide selects are not in the RTL, for the same
  reason, so layout still adds about 50,000 cells to synthesis.
* Global routing ends 12 tracks over at one channel seam (the router is
  clean). Three attempts: half density at the seams (31), 100 router passes
  (6, but the layout routed from it lost 17 ps of setup) and a tighter
  placement aim (80). The tracks over carry the window's own buffer trees in
  channel B, which is the buffering above (runs/congestion.rst).

The RTL was frozen at commit 1905396, with a core of 334.53 x 223.02 um and a
die of 336.69 x 225.18 um at 60.0% starting utilization (see the
specification's RTL freeze section). The figures of the two protocol models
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
the workload on a two-lane build. CI takes about 20 minutes (19.5 on a clean clone of release 1.2, with a whole sign-off run beside it).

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
