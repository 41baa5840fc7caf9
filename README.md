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
Release 1.3.1 is commit 470948b, release 1.3 commit 1cc8e18, release 1.2
commit 86edcd6, release 1.1 commit d572c90 and release 1.0 commit 42e3902 (see
below and doc/release.rst).

![Floorplan of run 21: the units' cells in colour (front end and register port green, fill buffer yellow, window cyan, crossbar magenta, filters red, tests and rate select dark green, writeback purple), macro outlines, and the upper clock nets in blue](doc/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst.

## Targets and results

Figures are from run 21, the release 1.3.1 layout, read by the sign-off
command's whole run on it unless the source column names our own script, the
bench or the flow, beside those of run 20 (release 1.3) and run 18 (release
1.2). runs/signoff_release.rst has the sign-off records, runs/congestion.rst
the global-route work of 1.3.1, runs/recovery.rst the area and power work of
1.3, runs/README.rst every run, and doc/release.rst the releases.

| target | limit | release 1.3.1 (run 21) | release 1.3 (run 20) | release 1.2 (run 18) | source |
| --- | --- | --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +0.03 ps at SS (TT +98.4 ps, FF +141.9 ps) | +6.9 ps (TT +97.1, FF +139.3) | +3.1 ps (TT +97.4, FF +138.4) | sign-off slack |
| worst setup from a flop to a flop, SS | slack at least 0 | +17.1 ps, from `u_crossbar/tap_ctx[40]` into `g_lane[3].u_filter/row_top[28]` | +13.4 ps | not read | scripts/aged_timing.tcl |
| hold at SS and FF, both modes | slack at least 0 | +5.1 ps at FF, +9.9 ps at SS | +6.5 ps at FF, +13.4 ps at SS | +2.5 ps at FF, +7.1 ps at SS | sign-off slack |
| our aged timing at SS and FF | slack at least 0 | setup +0.0 ps at SS, hold +5.1 ps at FF | +6.9 ps, +6.5 ps | +3.1 ps, +2.5 ps | scripts/aged_timing.tcl |
| power at the workload, TT | at most 161 mW for 1.3 | 128.5 mW | 127.9 mW | 175.3 mW | sign-off power |
| logic cells after layout | at most 115,000 for 1.3 | 127,766 (missed) | 124,280 (missed) | 134,582 | sign-off placement, scripts/vt_mix.tcl |
| global-route overflow, first route / after the repairs | no track over | 11 / 23 (open) | 96 / 130 | 13 / 12 | the flow's global route log |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | same | same | bench workload |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | same | same | bench workload |
| data slew | 100 ps | no pin over at any corner, worst 94.3 ps at SS | worst 91.7 ps | worst 92.7 ps | sign-off electrical |
| clock slew at the registers | 50 ps | 34.2 ps at TT | 31.3 ps | 33.7 ps | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 47.3 ps at SS | 47.3 ps | 48.1 ps | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | all 955 | all 1,009 | all 977 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 30.5 ps at SS | 26.2 ps | 19.2 ps | sign-off clocks |
| static IR drop per rail | 3% | VDD 2.13% (14.9 mV), VSS 1.88% at 128.5 mW | VDD 1.56%, VSS 2.15% | VDD 1.79%, VSS 1.87% | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | same | same | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 17.6% | 21.0% | 14.4% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | 336.69 x 225.18 um, 1.495, 75,816 um2 | same | same | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 84,297 cells at synthesis | 84,297 | 84,387 | synthesis |
| scan | chains of at most 500 flops | 60 chains, longest 479, shift passes | same | same | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 97.1%, 30 of 30 and 20 of 20 | same | same | sign-off coverage, mutants |
| equivalence of the routed netlist | proved | proved | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Run 21 is signed off. `make signoff` from a clean checkout of commit 470948b
with an empty build folder built run 21 and ended **SIGNOFF PASS tru: 29
passed** (five checks not applicable), the record check against the committed
runs/signoff.csv included, and then our checks passed: the clock tree's slew
and layers, aged timing, Vt mix, scan shift and the reset simulation
(runs/signoff_release.rst). It took 81 minutes.

Release 1.3.1 takes back the global-route overflow that release 1.3 let grow
(runs/congestion.rst). Run 20's overflow sat on the columns of the M5 power
straps, where each strap's via stacks take M4 and M6 tracks from the wires
that cross them west to east, and most of it at the top of bank 0, which the
buses from the west band cross on M6 alone. The straps of a pair now stand
half a pitch apart, so that no column carries both rails' stacks, and the
macros around channel A stand 4.8 um below the core's north edge, so that the
rows above them are left to the wires. The data inputs' hold is repaired in a
pass of its own without the RVT delay cells, which had left a fill input's
setup short, and the routed ECO's clock slew relays are SLVT like the rest of
the tree, since an LVT relay had put port registers outside the port skew
limit. The RTL, the constraints and the netlist are those of release 1.3,
which had taken 27% of the power and 7.7% of the logic cells off release 1.2
by gating each macro's clock with its chip enable, an SLVT clock tree, setup
repair without its buffering pass and a placed `scan_en` tree
(runs/recovery.rst).

Closed on run 21's whole run: the bench in twelve runs, coverage, mutants,
gate-level simulation of the synthesized and the routed netlist, equivalence,
structure, size, placement, macros, grid, crossings, routing with no router
fault, DRC in the judged rules, LVS, parasitics, corners, clocks, the
constraints checks, power, IR drop, data slew and load, the goals (512 for
throughput, 15 cycles of latency, the frozen outline) and setup and hold slack
in both modes at SS, TT and FF. Hold at FF is +5.1 ps, above the 2.5 ps of
release 1.2 and within the 4 to 6 ps that flat timing of a chip has been seen to
read worse inside a block. The plan's
placed clock trunk is replaced by the tree builder's tree, which meets the two
requirements that the trunk was for (the specification's clock tree section).

Not met or open:

* Global routing ends its first route 11 tracks over (run 18: 13, run 20: 96)
  and, after the repairs on the global routes, 23 (run 18: 12, run 20: 130).
  The top of bank 0 is clear; what is left is mostly the seam of bank 3 in
  channel B, as on releases 1.0 to 1.2, and the figure that detailed routing
  starts from is still above release 1.2's. The router finishes with no fault
  (signoff/pending, runs/congestion.rst).
* Setup at SS is +0.03 ps, against +6.9 ps on release 1.3, on the path from
  `quad_valid` to the enable of the clock gate `u_reproject/u_counter_gate`.
  The path has 97 ps of logic and loses the rest to the tree: the gate is
  clocked at 107 ps while the input's budget counts from the mean register
  arrival, which rose from 314.3 to 325.7 ps at SS with this layout, for a
  reason not found. The clock gates' enables were not restructured.
* The logic cells are 127,766, above the 115,000 that release 1.3 aimed at
  and 3,486 more than release 1.3: 2,300 more hold cells, most of them plain
  buffers on the data inputs, and 3,514 more cells in cones that setup repair
  rebuilt and 1,010 more of its buffers, against 1,155 fewer slew buffers and
  2,071 fewer synthesized cells, which the rebuilt cones replaced
  (runs/congestion.rst, runs/recovery.rst).
* The power is 128.5 mW, 0.6 mW more than release 1.3, and 27% below release
  1.2.
* The static IR drop is 2.13% (VDD), within the 3% limit.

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
the workload on a two-lane build. CI takes about 20 minutes (20.6 minutes on a clean clone of release 1.3.1 with an empty HOME, with the release's whole sign-off run beside it).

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
