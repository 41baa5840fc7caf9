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

![Layout of run 31, release 1.7](doc/layout.png)

Release 1.7 is commit e246f12, the layout of run 31. Each strip of the
history window now holds one band of eight ring rows across the whole window,
so the band that an always-valid fill writes while a tile is read is never read
by that tile, and the fill keeps one quad per cycle for every motion field. The
first quad of a column of more than one tile waits for the column's first two
bands (runs/release_1_7.rst). The routed ECO now moves the buffers between an
input port and its register along a ladder of Vt and hold cells, and moves the
tree buffers of an IR hot spot at the west edge of channel B. Release 1.6 is
commit 1b5e8ce and release 1.5 commit fe9766b. Releases 1.4 and 1.4.1 are
commit 77b5a76, where make runs release 1.4.1's metal-only ECO. Its files are
kept in this tree too (eco/README.rst lists them), but neither the build nor CI
uses them. Release 1.3.2 is commit 8c41a25, release 1.3.1 commit 470948b,
release 1.3 commit 1cc8e18, release 1.2 commit 86edcd6, release 1.1 commit
d572c90 and release 1.0 commit 42e3902 (doc/release.rst).

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst.

## Targets and results

Figures are from the sign-off command's whole run on run 31 (release 1.7),
unless the source column names our own script, the bench or the flow, beside
those of run 29 (release 1.6). runs/signoff_release.rst has the sign-off
records, runs/README.rst every run, and doc/release.rst the releases.

| target | limit | release 1.7 (run 31) | release 1.6 (run 29) | source |
| --- | --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +3.3 ps at SS, `quad_valid` into the enable of `u_reproject/u_config_bank0_gate` (TT +96.4 ps, FF +142.3 ps) | +4.3 ps (`scan_in[12]`) | sign-off slack |
| worst setup from a flop to a flop, SS | slack at least 0 | +25.5 ps | +6.0 ps | scripts/aged_timing.tcl |
| hold at SS and FF, both modes | slack at least 0, at FF at least +6 ps | +5.97 ps at FF, `fill_data[487]` into `u_fill/beat_data[487]`, 0.03 ps under the bar (**missed**), +16.0 ps at SS | +6.7 ps at FF, +11.5 ps at SS | sign-off slack |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | same | bench workload |
| throughput with the fill always valid | one quad per cycle, for every motion field | 128 cycles a tile in every `fill_rate` case: pans, zooms, per-tile pans, one-tile columns, origins within one column or on its edge, far pans, and fields A to D that keep one macro of each bank busy (148 to 216 on release 1.6), in columns of 8 tiles and of one tile; one wait of 80 cycles at the first taller column after columns of one tile (case E) | **missed** for fields A to D: 148 to 216 cycles a tile | bench fill_rate |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | same | bench workload |
| power at the workload, TT | at most 161 mW | 130.6 mW | 128.7 mW | sign-off power |
| logic cells after layout | at most 115,000 for 1.3 | 129,954 (missed), 1,965 of them spares | 132,642 (missed) | scripts/vt_mix.tcl |
| global-route overflow, first route / after the repairs | no track over | 25 / 47 (**missed**, pending) | 53 / 53 | the flow's global route log |
| data slew | 100 ps | no pin over, worst 92.9 ps at SS | no pin over, worst 94.5 ps | sign-off electrical |
| clock slew at the registers | 50 ps | 33.2 ps at TT | 35.4 ps at TT | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 49.6 ps at SS (`macro_group_1/A`) | worst 49.9 ps at SS | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | 1,204 of 1,205; `clknet_3_0_0_gpu_clk` has two short M5 shapes (**missed**, the check fails) | all 903 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 24.2 ps at SS (mean arrival 366.8 ps) | 32.9 ps at SS | sign-off clocks |
| static IR drop per rail | 3% | VDD 2.42% (17.0 mV), VSS 2.98% (20.9 mV) | VDD 2.20%, VSS 2.97% | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | same | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 20.2% | 16.4% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | 336.69 x 225.18 um, 1.495, 75,816 um2 | same | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 84,616 cells at synthesis | 85,125 | synthesis |
| scan | chains of at most 500 flops | 60 chains, longest 484, shift passes | same | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 99.7%, 30 of 30 and 20 of 20 | 100% and 99.7%, 30 of 30 and 20 of 20 | sign-off coverage, mutants |
| equivalence of the routed netlist | proved | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Release 1.7 is signed off by the sign-off command. Its whole run with
`--record` on the work build of run 31 ended **SIGNOFF PASS tru: 28 passed**
(frozen, antenna, rebuilt, levels, faults and record not applicable) and wrote
runs/signoff.csv (runs/signoff_release.rst). `make views` and `make
views-check` passed on it, with the netlist view proved equivalent to the RTL.
Our own checks passed on it apart from the clock tree check, which fails on
one trunk net's layers (below): aged timing, Vt mix, scan shift and the reset
simulation passed. CI passed on a clean clone of commit 8a1e549, the last
commit that changes a file the build reads, with an empty HOME. The release
commit e246f12 and the commit after it change documents and the record only.
The release commit was not rebuilt from a clean clone with `make signoff`, so the record
check against the committed runs/signoff.csv has not run.

Not met or open:

* Our clock tree check fails on one trunk net. `clknet_3_0_0_gpu_clk` keeps two
  short M5 shapes at (187.9, 94.9 um), at the east seam of channel B, where the
  router warned in the first detailed route that the net missed its layers
  (M6 and M7). Every tree pin is within the 50 ps limit. So `make signoff`,
  which fails when one of our checks fails, fails on run 31 although the
  sign-off command passes.
* Global routing of run 31 ends 25 tracks over at the first route and 47 after
  the repairs, all with free tracks left, nearly all at the seam of window bank 3
  as in every earlier run (run 29: 53 and 53). The limit allows none, so the row
  stays in signoff/pending (runs/release_1_7.rst).
* Static IR drop on VSS is 2.98%, at the west edge of channel B, which leaves
  the chip 0.02 points of the 3%. The rails there are the weakest of the block,
  and the routed ECO moves the three tree buffers of that spot by name.
* The logic cells are 129,954, above the 115,000 that release 1.3 aimed at,
  1,965 of them spares.
* With the timing views' own constraints, whose inputs have ideal edges,
  input hold reads -0.2 ps at SS and -2.2 ps at FF on release 1.7 (sign-off's
  constraints, with a BUFx4 on each input, read +16.0 ps at SS and +5.97 ps at FF). A chip that drives
  the inputs with edges sharper than a BUFx4's must time its own hold there
  (doc/integration.rst).
* The first quad of a column of more than one tile now waits for the column's
  second band. That changes the admission rule of such a column's first quad,
  which the interface had given as that of any other tile's first quad row.
* The set-wins rule of `STATUS.history_invalid_seen` against a clear in the
  same cycle cannot be seen at the ports, since the interface allows either
  result inside a register access, so the bench does not check it. The
  equivalence proof shows only that the netlist keeps the RTL's behaviour there.
* The clock gates whose enables miss setup on the RVT cell take the SLVT cell
  in the routed ECO (the front end's counter and configuration bank gates and
  the writeback's skid gate). Their enables were not restructured.
* No power recovery was tried on run 31.
* CI took 41.7 minutes on a clean clone of commit 8a1e549, beside the whole
  sign-off run, the views and our checks, above the 30 minutes that it aims at.
  It was not timed alone. The release commit was not rebuilt from a clean
  clone with `make signoff`.

The RTL was frozen at commit 1905396, with a core of 334.53 x 223.02 um and a
die of 336.69 x 225.18 um at 60.0% starting utilization (see the
specification's RTL freeze section). The clock gate in each SRAM wrapper, the
history invalid bit, the fill path of release 1.5, the turning strips of
release 1.6 and the bands of release 1.7 were added after the freeze. The
figures of the two protocol models are in runs/model.rst, and the two-lane
build is checked by `make lanes2` (256 cycles a tile, 16 cycles of latency).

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
tables and picture. CI took 41.7 minutes on a clean clone with an empty HOME,
beside the whole sign-off run of release 1.7.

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
