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
Release 1.3.2 is commit 8c41a25, release 1.3.1 commit 470948b, release 1.3
commit 1cc8e18, release 1.2 commit 86edcd6, release 1.1 commit d572c90 and
release 1.0 commit 42e3902 (see below and doc/release.rst).

![Floorplan of run 22: the units' cells in colour (front end and register port green, fill buffer yellow, window cyan, crossbar magenta, filters red, tests and rate select dark green, writeback purple), macro outlines, and the upper clock nets in blue](doc/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst.

## Targets and results

Figures are from run 22, the release 1.3.2 layout, read by the sign-off
command's whole run on it unless the source column names our own script, the
bench or the flow, beside those of run 21 (release 1.3.1) and run 18 (release
1.2). runs/signoff_release.rst has the sign-off records, runs/congestion.rst
the global-route work of 1.3.1 and 1.3.2, runs/recovery.rst the area and power
work of 1.3, runs/README.rst every run, and doc/release.rst the releases with
release 1.3's figures.

| target | limit | release 1.3.2 (run 22) | release 1.3.1 (run 21) | release 1.2 (run 18) | source |
| --- | --- | --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +1.97 ps at SS (TT +97.3 ps, FF +141.5 ps) | +0.03 ps (TT +98.4, FF +141.9) | +3.1 ps (TT +97.4, FF +138.4) | sign-off slack |
| worst setup from a flop to a flop, SS | slack at least 0 | +15.6 ps, from `u_crossbar/tap_ctx[40]` into `g_lane[3].u_filter/row_top[28]` | +17.1 ps | not read | scripts/aged_timing.tcl |
| hold at SS and FF, both modes | slack at least 0 | +7.1 ps at FF, +12.4 ps at SS | +5.1 ps at FF, +9.9 ps at SS | +2.5 ps at FF, +7.1 ps at SS | sign-off slack |
| our aged timing at SS and FF | slack at least 0 | setup +2.0 ps at SS, hold +7.1 ps at FF | +0.0 ps, +5.1 ps | +3.1 ps, +2.5 ps | scripts/aged_timing.tcl |
| power at the workload, TT | at most 161 mW for 1.3 | 128.5 mW | 128.5 mW | 175.3 mW | sign-off power |
| logic cells after layout | at most 115,000 for 1.3 | 127,788 (missed) | 127,766 (missed) | 134,582 | sign-off placement, scripts/vt_mix.tcl |
| global-route overflow, first route / after the repairs | no track over | 11 / 9 (open, below release 1.2) | 11 / 23 | 13 / 12 | the flow's global route log |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | same | same | bench workload |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | same | same | bench workload |
| data slew | 100 ps | no pin over at any corner, worst 94.3 ps at SS | worst 94.3 ps | worst 92.7 ps | sign-off electrical |
| clock slew at the registers | 50 ps | 34.4 ps at TT | 34.2 ps | 33.7 ps | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 47.2 ps at SS | 47.3 ps | 48.1 ps | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | all 956 | all 955 | all 977 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 30.7 ps at SS | 30.5 ps | 19.2 ps | sign-off clocks |
| static IR drop per rail | 3% | VDD 2.13% (14.9 mV), VSS 1.91% at 128.5 mW | VDD 2.13%, VSS 1.88% | VDD 1.79%, VSS 1.87% | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | same | same | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 17.6% | 17.6% | 14.4% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | 336.69 x 225.18 um, 1.495, 75,816 um2 | same | same | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 84,297 cells at synthesis | 84,297 | 84,387 | synthesis |
| scan | chains of at most 500 flops | 60 chains, longest 479, shift passes | same | same | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 97.1%, 30 of 30 and 20 of 20 | same | same | sign-off coverage, mutants |
| equivalence of the routed netlist | proved | proved | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Run 22 is signed off. `make signoff` from a clean checkout of commit 8c41a25
with an empty build folder built run 22 and ended **SIGNOFF PASS tru: 29
passed** (five checks not applicable), the record check against the committed
runs/signoff.csv included, and then our checks passed: the clock tree's slew
and layers, aged timing, Vt mix, scan shift and the reset simulation
(runs/signoff_release.rst). It took 76 minutes, and its final DEF is byte
for byte that of the work build that the record was made on. `make views` and
`make views-check` then passed on the same build (runs/views.rst), and CI
passed on a clean clone of commit 8c41a25 with an empty HOME. The commits
after 8c41a25 change documents and the open-items list only.

Release 1.3.2 brings the global-route overflow below release 1.2 and puts
margin back on setup (runs/congestion.rst). The router's update after the
last repair at global route stopped after three passes while the overflow was
still falling, and two more updates take it from 23 to 9 tracks. With the
routes so changed, the path from `quad_valid` to the enable of the clock gate
`u_reproject/u_counter_gate` failed in the routed ECO. The gate is clocked
near the root of the tree and its RVT cell needs 57 to 67 ps of setup at SS,
so the ECO now gives a gate whose enable misses setup the SLVT cell of the
same footprint. Two gates took it. Release 1.3.1 had put the M5 straps of a
pair half a pitch apart, lowered the macros around channel A by 4.8 um,
repaired the data inputs' hold in a pass of its own and made the ECO's clock
slew relays SLVT. The RTL, the constraints and the netlist are those of
release 1.3, which had taken 27% of the power and 7.7% of the logic cells off
release 1.2 by gating each macro's clock with its chip enable, an SLVT clock
tree, setup repair without its buffering pass and a placed `scan_en` tree
(runs/recovery.rst).

Closed on run 22's whole run: the bench in twelve runs, coverage, mutants,
gate-level simulation of the synthesized and the routed netlist, equivalence,
structure, size, placement, macros, grid, crossings, routing with no router
fault, DRC in the judged rules, LVS, parasitics, corners, clocks, the
constraints checks, power, IR drop, data slew and load, the goals (512 for
throughput, 15 cycles of latency, the frozen outline) and setup and hold slack
in both modes at SS, TT and FF. Hold at FF is +7.1 ps, above the 2.5 ps of
release 1.2 and above the 4 to 6 ps that flat timing of a chip has been seen to
read worse inside a block. The plan's placed clock trunk is replaced by the
tree builder's tree, which meets the two requirements that the trunk was for
(the specification's clock tree section).

Not met or open:

* Global routing ends its first route 11 tracks over (run 18: 13) and, after
  the repairs, 9 (run 18: 12), one track on each of 9 edges, every one of them
  with free tracks left. The limit allows none, so the row stays in
  signoff/pending. The count is sensitive to the route as a whole: routed
  afresh under three timing set-ups, run 18's database gave 10 to 168 tracks
  and run 21's 12 to 18 (runs/congestion.rst).
* Setup at SS is +1.97 ps, on the fill inputs (`fill_data[58]` into
  `u_fill/beat_data[58]`), whose budget counts from the mean register arrival
  of 326.7 ps at SS. That arrival rose from 314.3 ps on release 1.3 to 325.7 ps
  on release 1.3.1. The rise came with the tree's leaves, which the tree
  builder made fewer and wider on release 1.3.1's placement (their routed wire
  is 24% longer, the trunks' the same), but why it chose them so was not found
  (runs/congestion.rst). The clock gates' enables were not restructured, and
  two gates now use the SLVT cell for their setup time.
* The logic cells are 127,788, above the 115,000 that release 1.3 aimed at,
  and 22 more than release 1.3.1 from the routed ECO. Against release 1.3 they
  are 2,300 more hold cells, most of them plain buffers on the data inputs,
  and more cells in cones that setup repair rebuilt (runs/congestion.rst,
  runs/recovery.rst).
* The power is 128.5 mW, 27% below release 1.2.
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
the workload on a two-lane build. CI takes about 20 minutes (18.6 minutes on a clean clone of release 1.3.2 with an empty HOME, with the release's whole sign-off run beside it).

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
