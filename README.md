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

![Layout of run 28, release 1.5](doc/layout.png)

Release 1.5 is commit fe9766b, the layout of run 28. It takes release 1.4.1's
history invalid bit on `quad_data[292]` into the RTL and mends the fill path, so
that a fill source that is always valid keeps one quad per cycle for pans beyond
the reach, zooms, a different pan on every tile and a first column of one tile
after a reset (runs/release_1_5.rst). Its layout is made again from synthesis
(run 27), and the routed ECO of run 28 mends two sign-off misses of run 27:
static IR drop at two macro clock feeders, and the skew of the shade port
registers. Releases 1.4 and 1.4.1 are commit 77b5a76 (release 1.4.1 is the
metal-only ECO on release 1.4's layout, whose level is retired here). Release
1.3.2 is commit 8c41a25, release 1.3.1 commit 470948b, release 1.3 commit
1cc8e18, release 1.2 commit 86edcd6, release 1.1 commit d572c90 and release 1.0
commit 42e3902 (doc/release.rst).

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst.

## Targets and results

Figures are from the sign-off command's whole run on run 28 (release 1.5),
unless the source column names our own script, the bench or the flow, beside
those of run 24 (release 1.4). runs/signoff_release.rst has the sign-off
records, runs/README.rst every run, and doc/release.rst the releases.

| target | limit | release 1.5 (run 28) | release 1.4 (run 24) | source |
| --- | --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +7.1 ps at SS, `fill_data[394]` into `u_fill/beat_data[394]` (TT +102.4 ps, FF +143.7 ps) | +7.1 ps (`fill_data[373]`) | sign-off slack |
| worst setup from a flop to a flop, SS | slack at least 0 | +27.3 ps | +33.4 ps | scripts/aged_timing.tcl |
| hold at SS and FF, both modes | slack at least 0, at FF at least +6 ps | +5.3 ps at FF, `fill_data[405]` (**under the +6 ps bar**), +14.9 ps at SS | +6.8 ps at FF, +12.3 ps at SS | sign-off slack |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | same | bench workload |
| throughput with the fill always valid | one quad per cycle, for every motion field | 128 cycles a tile for pans beyond the reach, zooms, per-tile pans, one-tile first columns and origins on a strip's edge; **missed** where the origin column changes on every quad within one strip: 156.9 cycles a tile | 156.6 to 162.5 for pans beyond the reach, 158.3 to 160.2 for zooms, waits of 21 and 13 cycles after a one-tile first column | bench fill_rate |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | same | bench workload |
| power at the workload, TT | at most 161 mW | 128.4 mW | 129.5 mW | sign-off power |
| logic cells after layout | at most 115,000 for 1.3 | 129,082 (missed), 1,965 of them spares | 131,905 (missed) | scripts/vt_mix.tcl |
| global-route overflow, first route / after the repairs | no track over | 24 / 22 (**missed**, pending) | 11 / 10 | the flow's global route log |
| data slew | 100 ps | no pin over, worst 95.0 ps at SS | no pin over, worst 91.5 ps | sign-off electrical |
| clock slew at the registers | 50 ps | 32.5 ps at TT | 31.0 ps at TT | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 49.5 ps at SS | worst 47.4 ps at SS | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | all 977 | all 1,067 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 25.6 ps at SS (mean arrival 311.5 ps) | 19.9 ps at SS | sign-off clocks |
| static IR drop per rail | 3% | VDD 2.45% (17.1 mV), VSS 2.86% (20.0 mV) | VDD 2.40%, VSS 2.68% | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | 0 markers, 0 router faults, LVS passes | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 17.6% | 17.2% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | 336.69 x 225.18 um, 1.495, 75,816 um2 | same | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 83,988 cells at synthesis | 84,277 | synthesis |
| scan | chains of at most 500 flops | 60 chains, longest 484, shift passes | 60 chains, longest 483 | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 99.7%, 30 of 30 and 20 of 20 | 100% and 97.1%, 30 of 30 and 20 of 20 | sign-off coverage, mutants |
| equivalence of the routed netlist | proved | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Release 1.5 is signed off. `make signoff` ran from a clean clone of commit
fe9766b, the release commit, with an empty build folder. It rebuilt run 28,
whose final DEF equals the work build's byte for byte, and ended **SIGNOFF PASS
tru: 29 passed** (frozen, antenna, rebuilt, levels and faults not applicable),
the record check against the committed runs/signoff.csv included. Our own checks
(the clock tree's slew and layers, aged timing, Vt mix, scan shift and the reset
simulation) passed, and the whole run ended without an error after 67 minutes
(runs/signoff_release.rst). Before that, the sign-off command's whole run with
`--record` on the work build of run 28 had ended SIGNOFF PASS tru: 28 passed,
and `make views` and `make views-check` passed on it, with the netlist view
proved equivalent to the RTL. CI passed on a clean clone of fe9766b with an empty
HOME, in 20.7 minutes, beside the clean run. The commits after fe9766b change
documents, run records and the layout picture, and remove a script that no
target uses.

Not met or open:

* With the fill always valid, one motion field still slows the stream: when
  the footprint's origin column changes on every quad and the reads keep one
  strip's macros busy in almost every cycle of a tile, that strip's fill beats
  wait for stalls, and a tile takes 156.9 cycles in the bench's case (origins
  alternating between columns 8 and 10). Each macro has one port, and no word
  of such a read repeats, so no write order can serve that strip at full rate.
  The requirement's figure stands; doc/interface.rst states the exception.
* Global routing of runs 27 and 28 ends 24 tracks over at the first route and
  22 after the repairs, one track on each edge, all with free tracks left. Run 24 read
  11 and 10 on run 23's placement; the new placement moved the figure, and
  trial m2 (stacks of two rows from the floorplan) read 23 and 17. The limit
  allows none, so the row stays in signoff/pending (runs/release_1_5.rst).
* The logic cells are 129,082, above the 115,000 that release 1.3 aimed at,
  1,965 of them spares.
* Hold at FF is +5.3 ps at the fill inputs (`fill_data[405]`), under the
  block's +6 ps bar for flat timing at a top. Run 27 read +7.1 ps there; the
  routed ECO's feeder move shifted the fill's data buffers beside the feeders
  (runs/release_1_5.rst). The integration notes ask the chip to time those
  inputs flat.
* With the timing views' own constraints, whose inputs have ideal edges,
  input hold reads +8.9 ps at SS and -0.2 ps at FF on release 1.5 (sign-off's
  constraints, with a BUFx4 on each input, read +14.9 ps at SS and +5.3 ps at
  FF). A chip that drives the inputs with edges sharper than a BUFx4's must
  time its own hold there (doc/integration.rst).
* The set-wins rule of `STATUS.history_invalid_seen` against a clear in the
  same cycle cannot be seen at the ports, since the interface allows either
  result inside a register access, so the bench does not check it; the
  equivalence proof against the RTL covers it.
* The clock gates whose enables miss setup on the RVT cell take the SLVT cell
  in the routed ECO (the front end's counter and configuration bank gates and
  the writeback's skid gate). Their enables were not restructured.
* No power recovery was tried on run 28.

The RTL was frozen at commit 1905396, with a core of 334.53 x 223.02 um and a
die of 336.69 x 225.18 um at 60.0% starting utilization (see the
specification's RTL freeze section). The clock gate in each SRAM wrapper, the
history invalid bit and the fill path of release 1.5 were added after the
freeze. The figures of the two protocol models are in runs/model.rst, and the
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
tables and picture. CI takes about 21 minutes (20.7 minutes on a clean clone of the release commit with an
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
