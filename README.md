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

![Layout of run 29, release 1.6](doc/layout.png)

Release 1.6 is commit 1b5e8ce, the layout of run 29. It moves the history
window's words so that each strip's 16-pixel column turns by one strip with
every row pair. A fill source that is always valid then keeps one quad per
cycle when every read stays on one column of the window, as it does with motion
beyond the reach whose origin row changes on every quad, or with origins that
change on every quad within one column (runs/release_1_6.rst). Its layout is
made again from synthesis, and the routed ECO now feeds a tree buffer that the
tree builder hung across a macro from the level above. Release 1.5 is commit
fe9766b. Releases 1.4 and 1.4.1 are commit 77b5a76, where make runs release 1.4.1's
metal-only ECO. Its files are kept in this tree too (eco/README.rst lists
them), but neither the build nor CI uses them. Release 1.3.2 is commit 8c41a25,
release 1.3.1 commit 470948b, release 1.3 commit 1cc8e18, release 1.2 commit
86edcd6, release 1.1 commit d572c90 and release 1.0 commit 42e3902
(doc/release.rst).

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst.

## Targets and results

Figures are from the sign-off command's whole run on run 29 (release 1.6),
unless the source column names our own script, the bench or the flow, beside
those of run 28 (release 1.5). runs/signoff_release.rst has the sign-off
records, runs/README.rst every run, and doc/release.rst the releases.

| target | limit | release 1.6 (run 29) | release 1.5 (run 28) | source |
| --- | --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +4.3 ps at SS, `scan_in[12]` into `u_fill/class_valid[94]` (TT +98.7 ps, FF +146.0 ps) | +7.1 ps (`fill_data[394]`) | sign-off slack |
| worst setup from a flop to a flop, SS | slack at least 0 | +6.0 ps | +27.3 ps | scripts/aged_timing.tcl |
| hold at SS and FF, both modes | slack at least 0, at FF at least +6 ps | +6.7 ps at FF, `fill_valid` into `u_fill/fill_ready_q`, +11.5 ps at SS | +5.3 ps at FF (under the bar), +14.9 ps at SS | sign-off slack |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | same | bench workload |
| throughput with the fill always valid | one quad per cycle, for every motion field | 128 cycles a tile for pans beyond the reach (also with the origin row changing on every quad), zooms, per-tile pans, one-tile first columns, origins within one column or on its edge; **missed** for fields that keep one row parity's strip busy in almost every cycle: 150.1 to 187.8 cycles a tile in the bench's four cases, 176 in one-tile columns | 128 for pans, zooms and per-tile pans; 136.8 to 162.4 for origins within one column and pans with the origin row changing | bench fill_rate |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | same | bench workload |
| power at the workload, TT | at most 161 mW | 128.7 mW | 128.4 mW | sign-off power |
| logic cells after layout | at most 115,000 for 1.3 | 132,642 (missed), 1,965 of them spares | 129,082 (missed) | scripts/vt_mix.tcl |
| global-route overflow, first route / after the repairs | no track over | 53 / 53 (**missed**, pending) | 24 / 22 | the flow's global route log |
| data slew | 100 ps | no pin over, worst 94.5 ps at SS | no pin over, worst 95.0 ps | sign-off electrical |
| clock slew at the registers | 50 ps | 35.4 ps at TT | 32.5 ps at TT | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 49.9 ps at SS | worst 49.5 ps at SS | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | all 903 | all 977 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 32.9 ps at SS (mean arrival 342.5 ps) | 25.6 ps at SS | sign-off clocks |
| static IR drop per rail | 3% | VDD 2.20% (15.4 mV), VSS 2.97% (20.8 mV) | VDD 2.45%, VSS 2.86% | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | same | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 16.4% | 17.6% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | 336.69 x 225.18 um, 1.495, 75,816 um2 | same | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 85,125 cells at synthesis | 83,988 | synthesis |
| scan | chains of at most 500 flops | 60 chains, longest 484, shift passes | same | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 99.7%, 30 of 30 and 20 of 20 | same | sign-off coverage, mutants |
| equivalence of the routed netlist | proved | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Release 1.6 is signed off. `make signoff` ran from a clean clone of commit
1b5e8ce, the release commit, with an empty build folder. It rebuilt run 29,
whose final DEF equals the work build's byte for byte, and ended **SIGNOFF PASS
tru: 29 passed** (frozen, antenna, rebuilt, levels and faults not applicable),
the record check against the committed runs/signoff.csv included. Our own checks
(the clock tree's slew and layers, aged timing, Vt mix, scan shift and the reset
simulation) passed, and the whole run ended without an error after 93 minutes
(runs/signoff_release.rst). Before that, the sign-off command's whole run with
`--record` on the work build of run 29 had ended SIGNOFF PASS tru: 28 passed,
and `make views` and `make views-check` passed on it, with the netlist view
proved equivalent to the RTL. CI passed on a clean clone of 1b5e8ce with an
empty HOME, in 31.7 minutes, beside the clean run. The commits after 1b5e8ce
change documents only.

Not met or open:

* With the fill always valid, fields that keep one row parity's strip of the
  window busy in almost every cycle, each read a different word, still slow the
  stream at four lanes: a footprint row that stays in one row pair while the
  footprint stays in one 16-pixel column or on a column boundary, or one that
  moves down a row pair for each strip that the footprint moves left. The
  bench's four such cases run at 150.1 to 187.8 cycles a tile, and at 176 in
  columns of one tile. Every macro has one port and at full rate takes a
  fill word every eight cycles, so a field that reads one macro of a bank with
  a new word in nearly every cycle leaves it too few cycles. Each placement of
  the window that we considered (column strips, turning strips, bands of rows)
  has such fields, so the requirement's one quad per cycle for every motion
  field is not met for them. doc/interface.rst states the exception, and at
  two lanes every field keeps the full rate.
* Global routing of run 29 ends 53 tracks over at the first route and 53 after
  the repairs, all with free tracks left, at the seam of window bank 3 as in
  every earlier run. Run 28 read 24 and 22 and run 24 11 and 10; the new
  placement moved the figure again. The limit allows none, so the row stays in
  signoff/pending (runs/release_1_6.rst).
* Static IR drop on VSS is 2.97%, at the level-1 clock buffer
  `clkbuf_1_0_0_gpu_clk`, which leaves the chip 0.03 points of the 3%.
* The logic cells are 132,642, above the 115,000 that release 1.3 aimed at,
  1,965 of them spares.
* With the timing views' own constraints, whose inputs have ideal edges,
  input hold reads -1.7 ps at SS and -3.2 ps at FF on release 1.6 (sign-off's
  constraints, with a BUFx4 on each input, read +11.5 ps at SS and +6.7 ps at
  FF). A chip that drives the inputs with edges sharper than a BUFx4's must
  time its own hold there (doc/integration.rst).
* The set-wins rule of `STATUS.history_invalid_seen` against a clear in the
  same cycle cannot be seen at the ports, since the interface allows either
  result inside a register access, so the bench does not check it. The
  equivalence proof shows only that the netlist keeps the RTL's behaviour there.
* The clock gates whose enables miss setup on the RVT cell take the SLVT cell
  in the routed ECO (the front end's counter and configuration bank gates and
  the writeback's skid gate). Their enables were not restructured.
* No power recovery was tried on run 29.
* CI took 31.7 minutes on the release commit, beside the clean `make signoff`,
  above the 30 minutes that it aims at. The mutants take 9 minutes of it and
  the routed ECO's four rounds about 9. It was not timed alone.

The RTL was frozen at commit 1905396, with a core of 334.53 x 223.02 um and a
die of 336.69 x 225.18 um at 60.0% starting utilization (see the
specification's RTL freeze section). The clock gate in each SRAM wrapper, the
history invalid bit, the fill path of release 1.5 and the turning strips of
release 1.6 were added after the freeze. The figures of the two protocol models are in runs/model.rst, and the
two-lane build is checked by `make lanes2` (256 cycles a tile, 16 cycles of
latency).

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
the workload on a two-lane build, and `make spare-report` gives the spare-cell
tables and picture. CI takes about 32 minutes (31.7 minutes on a clean clone of the release commit with an
empty HOME, with the release's `make signoff` running beside it).

The project needs the installed tools that tools/README.rst lists (synthesis,
layout, simulation and equivalence), the OpenROAD flow scripts and ASAP7 kit in
`$FLOW_HOME`, OpenROAD (also the extraction of the routed ECO and the views),
KLayout, Verilator, Python 3, and the `signoff` command, which is the project's
sign-off. Build results go to build/, which may be a link to a cache folder.

| folder | contents |
| --- | --- |
| rtl/ | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| model/ | the reference model, our macro and cell models, the Murphi protocol models |
| tb/, tests/ | the top-level testbench, unit benches, our own test inputs |
| constraints/ | the grade setup and the constraints of each mode |
| flow/ | floorplan, pins, power grid, spare cells, scan, clock tree, routing and timing ECO hooks and settings |
| scripts/ | our own checks of what the sign-off command does not measure |
| signoff/ | the sign-off configuration, the locked limits, the bump file and the open items |
| tools/ | everything that names the tools: commands, synthesis script, versions |
| runs/ | the run table and the record of each run that decided something |
| doc/ | specification, interface, integration notes, design review, verification plan, releases |
