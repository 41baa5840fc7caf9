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

Releases 1.4 and 1.4.1 are commit 77b5a76. Release 1.4 is the base layout
(run 24), which carries 1,965 spare cells, and release 1.4.1 adds the history
invalid bit on `quad_data[292]` to it in the metal and via layers only, by a
scripted ECO on release 1.4's database. Run 24 keeps the placement, spares and
clock tree of run 23 (commit 9b8a9b2, the first layout with spares, whose
global-route overflow was a regression) and builds the power grid's stacks
under the M8 straps with two rows of cuts before global routing. Release 1.3.2
is commit 8c41a25, release 1.3.1 commit 470948b, release 1.3 commit 1cc8e18,
release 1.2 commit 86edcd6, release 1.1 commit d572c90 and release 1.0 commit
42e3902 (see below and doc/release.rst).


The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the chip's view of the block is in
doc/integration.rst. The spare cells are described in runs/spare_cells.rst
and the metal-only ECO in runs/eco.rst.

## Targets and results

Figures are from the sign-off command's whole runs on run 24 (release 1.4)
and on its ECO layout (release 1.4.1), unless the source column names our own
script, the bench or the flow, beside those of run 22 (release 1.3.2).
runs/signoff_release.rst has the sign-off records, runs/README.rst every run,
and doc/release.rst the releases.

| target | limit | release 1.4.1 (run 24 with the ECO) | release 1.4 (run 24) | release 1.3.2 (run 22) | source |
| --- | --- | --- | --- | --- | --- |
| gpu_clk setup, SS, aged, both modes | 740.7 ps, slack at least 0 | +8.2 ps at SS, `fill_data[373]` into `u_fill/beat_data[373]` (TT +102.5 ps, FF +143.2 ps); the new paths +11.5 ps or more | +7.1 ps at SS, `fill_data[373]` into `u_fill/beat_data[373]` (TT +102.2 ps, FF +142.8 ps) | +1.97 ps (TT +97.3, FF +141.5) | sign-off slack |
| worst setup from a flop to a flop, SS | slack at least 0 | +11.5 ps, `address_hold[4]` into `rdata_hold[1]` under the register port's maximum delay | +33.4 ps | +15.6 ps | scripts/aged_timing.tcl |
| hold at SS and FF, both modes | slack at least 0, at FF at least +6 ps | +6.8 ps at FF, +13.5 ps at SS; the new input +23.1 ps at FF | +6.8 ps at FF, +12.3 ps at SS | +7.1 ps at FF, +12.4 ps at SS | sign-off slack |
| power at the workload, TT | at most 161 mW; the spares' leakage and clock pins only | 129.5 mW | 129.5 mW (+1.0 mW on release 1.3.2, of which the spares' 0.37 mW; **missed**) | 128.5 mW | sign-off power |
| logic cells after layout | at most 115,000 for 1.3 | 131,905 (missed), 1,965 of them spares | 131,905 (missed), 1,965 of them spares | 127,788 (missed) | scripts/vt_mix.tcl |
| spare cells | 1 to 2% of the logic cells | 59 of 1,965 used | 1,965, 1.51%, 160 clusters, no logic cell more than 24 um from one at placement | none | runs/spare_cells.rst |
| metal-only change | no cell added, removed, moved or resized; nets rerouted at most those touched | 0 cells added, removed, moved or resized; 99 nets rerouted, the 99 touched; M8, M9, V7, V8 unchanged | - | - | sign-off frozen, goals |
| global-route overflow, first route / after the repairs | no track over; not above release 1.2 (13 / 12) | as release 1.4 | 11 / 10 (run 23: 17 / 17) | 11 / 9 | the flow's global route log |
| throughput | tile_cycles x lanes at most 512 | 128 x 4 = 512 | same | same | bench workload |
| latency, quad to result | at most 16 cycles, fixed | 15 for every quad | same | same | bench workload |
| data slew | 100 ps | no pin over, worst 91.5 ps at SS | no pin over, worst 91.5 ps at SS | worst 94.3 ps | sign-off electrical |
| clock slew at the registers | 50 ps | 31.0 ps at TT | 31.0 ps at TT | 34.4 ps | sign-off clocks |
| clock slew at every tree pin | 50 ps at every corner | none over, worst 47.4 ps at SS | none over, worst 47.4 ps at SS | 47.2 ps | scripts/clock_tree_check.tcl |
| clock nets above the leaves on M6 and M7 | all | all 1,067 | all 1,067 | all 956 | scripts/clock_tree_check.tcl |
| port register skew, gpu_clk | 37.0 ps | 19.9 ps at SS (mean arrival 331.9 ps) | 19.9 ps at SS (mean arrival 331.8 ps) | 30.7 ps (mean 326.7 ps) | sign-off clocks |
| static IR drop per rail | 3% | VDD 2.40% (16.8 mV), VSS 2.68% | VDD 2.40% (16.8 mV), VSS 2.68% | VDD 2.13%, VSS 1.91% | sign-off ir |
| DRC, routing, LVS | no fault | 0 markers in the judged rules, 0 router faults, LVS passes | 0 markers in the judged rules, 0 router faults, LVS passes | same | sign-off drc, routing, lvs |
| SLVT share of instances | at most 25% | 17.2% | 17.2% | 17.6% | scripts/vt_mix.tcl |
| outline | 1.45 to 1.55, at most 75,816 um2 | same | 336.69 x 225.18 um, 1.495, 75,816 um2 | same | sign-off goals |
| size | about 80,000 instances (the limits cap synthesis at 160,000) | 83,553 cells at synthesis of the patched RTL | 84,277 cells at synthesis | 84,297 | synthesis |
| scan | chains of at most 500 flops | 60 chains, longest 483, shift passes | 60 chains, longest 483, shift passes | 60 chains, longest 479 | scripts/scan_shift_sim.py |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 97.2%, 30 of 30 and 20 of 20 | 100% and 97.1%, 30 of 30 and 20 of 20 | same | sign-off coverage, mutants |
| faults in the new logic | each fails the bench | 4 of 4 fail the bench | - | - | sign-off faults |
| equivalence of the routed netlist | proved | proved against the patched RTL's synthesis | proved | proved | sign-off equiv and rtl |

## What is closed and what is open

Releases 1.4 and 1.4.1 are signed off. `make signoff` from a clean checkout of
commit 77b5a76 with an empty build folder built run 24, whose final DEF is byte
for byte that of `signoff/base.sha256`, and ended **SIGNOFF PASS tru: 29 passed**
(five checks not applicable), the record check against the committed
runs/signoff.csv included. It then ran the ECO on run 24's database and ended
**SIGNOFF PASS tru_eco: 31 passed**, the record check included. Our own checks (the
clock tree's slew and layers, aged timing, Vt mix, scan shift and the reset
simulation) passed on both releases, and the run ended without an error after
156 minutes (runs/signoff_release.rst). `make views` and `make views-check`
passed on release 1.4, and `make eco-views` on release 1.4.1, whose netlist
view our equivalence check now proves, on the work build, whose final DEFs
equal the clean build's (runs/views.rst). CI passed on a clean
clone of the release commit with an empty HOME, in 26.9 minutes. The
commits after the release commit change documents and run records, and let
our aged timing check write a named pin that the layout lacks as missing, an
option that `make signoff` does not use.

Release 1.4 puts 1,965 spare cells into release 1.3.2's layout
(runs/spare_cells.rst): 137 clusters where the logic is, no logic cell more
than 24 um from one at placement, 22 port band clusters with flops near the
mean clock arrival and hold buffers, and a buffer at each reserved quad input.
The gates and ties are kept from every repair, and the flops sit on ungated
leaves and in the scan chains. Release 1.4.1 adds the history invalid bit on
`quad_data[292]`, `STATUS[2]` and ID revision 0x02 by rewiring 59 of them in
the metal and via layers (runs/eco.rst): no cell is added, removed, moved or
resized, and only the 99 touched nets are routed, with every other net held as
it was. Equivalence is proved against the patched RTL's synthesis, and the
patched bench, coverage, mutants and four faults planted in the new logic pass.

Run 23 (commit 9b8a9b2) was the first layout with the spares. Its global
route ended 17 tracks over at the first route and 17 after the repairs, a
regression against release 1.2's 13 and 12. Most of those edges lay beside an
M5 strap column, where the power grid's stacks to M8 took 0.6 um of M6 at every
M8 strap. Run 24 keeps run 23's placement, spares and tree, builds those stacks
with two rows of cuts before global routing, and reads 11 and 10
(runs/congestion.rst).


Not met or open:

* Global routing of run 24 ends 11 tracks over at the first route and 10
  after the repairs, one track on each edge, all with free tracks left. That
  is below release 1.2's 13 and 12, but the limit allows none, so the row
  stays in signoff/pending (runs/congestion.rst).
* Power on release 1.4 is 129.5 mW, 1.0 mW above release 1.3.2's 128.5 mW.
  The spares' clock pins and leakage account for 0.37 mW; the rest, 0.59 mW
  over run 23, comes from the repair's sizing on run 24's new global routes
  (SLVT 17.2% of the cells against run 23's 12.8%). Power rose by more than
  the spares' share, which misses that bar of this release, and no power
  recovery was tried on run 24.
* The logic cells are 131,905, above the 115,000 that release 1.3 aimed
  at: 1,965 spares and 2,152 more cells of repair than release 1.3.2.
* With the timing views' own constraints, whose inputs have ideal edges,
  input hold reads -1.2 ps at SS and +1.0 ps at FF on release 1.4, and -3.4
  and +0.9 ps on release 1.4.1 (sign-off's constraints, with a BUFx4 on each
  input, read +12.3 ps at SS and +6.8 ps at FF). A chip that drives the shade
  or fill inputs with edges sharper than a BUFx4's must time its own hold
  there (doc/integration.rst).
* The set-wins rule of `STATUS.history_invalid_seen` against a clear in the
  same cycle cannot be seen at the ports, since the interface allows either
  result inside a register access, so the bench does not check it; the
  equivalence proof against the RTL covers it.
* The five clock gates whose enables miss setup on the RVT cell take the SLVT
  cell in the routed ECO (the front end's counter and configuration bank gates
  among them). Their enables were not restructured (runs/eco.rst).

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
mutants), the bench of release 1.4.1 on the patched copy (lock, design,
bench of `signoff/tru_eco.toml`), synthesis and the layout at full size
through detailed routing with the routed-design checks, the equivalence check
of the routed netlist against the RTL, the early sign-off on the placed design,
and the floorplan check. `make signoff` rebuilds everything from a clean
checkout to GDS, runs the whole sign-off and our own checks on release 1.4,
checks its final DEF against `signoff/base.sha256`, then applies `eco/` to a
copy, synthesizes it, runs the metal-only ECO on release 1.4's database
(`make eco-layout`) and runs the whole sign-off (`signoff/tru_eco.toml`) and
our own checks on release 1.4.1. `make model` runs the two protocol models (it
needs Debian's rumur, outside CI). After `make signoff`, `make views` writes
the hand-off views (GDS with its database and DEF, LEF, aged SS and FF timing
models, netlists, parasitics, constraints and the pin order) into build/views,
and `make views-check` reads each one back; `make eco-views` does both for
release 1.4.1 into build/views_eco. `make lanes2` and `make eco-lanes2` run
the workload on two-lane builds. `make spare-report` gives the spare-cell
tables and picture. CI takes about 25 minutes (26.9 minutes on a clean
clone of the release commit with an empty HOME, with the release's
`make signoff` running beside it).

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
| flow/ | floorplan, pins, power grid, spare cells, scan, clock tree, routing and ECO hooks and settings, and the metal-only ECO's sessions |
| eco/ | release 1.4.1: the RTL, model and bench patches, the change on spare cells, its design description |
| scripts/ | our own checks of what the sign-off command does not measure |
| signoff/ | the sign-off configurations of releases 1.4 and 1.4.1, the locked limits, release 1.4's DEF hash and the open items |
| tools/ | everything that names the tools: commands, synthesis script, versions |
| runs/ | the run table and the record of each run that decided something |
| doc/ | specification, interface, integration notes, design review, verification plan |
