Whole sign-off of runs 31, 29, 28, 27, 24, 23, 22, 21, 20, 18, 15 and 14
========================================================================

Run 31 (release 1.7)
--------------------

Run 31, release 1.7's RTL from synthesis with the routed ECO of release_1_7.rst, went through the whole
sign-off of ``signoff/tru.toml`` at ``-j 6`` with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=130.6 period_ns=0.7407 setup_slack_ns=0.00331 hold_slack_ns=0.00597 ...

An earlier start of that run, with CI, our checks and an ECO trial beside it, ran the disk full: the
bench printed no verdict in two runs and was stopped. The run above had the machine with CI and the views
beside it and enough disk. ``make signoff`` was not run from a clean clone of the release commit, so the
record check against the committed ``runs/signoff.csv`` has not run. CI passed on a clean clone of commit
8a1e549 with an empty HOME, in 41.7 minutes.

Run 29 (release 1.6)
--------------------

Run 29, release 1.6's RTL from synthesis with the routed ECO of release_1_6.rst, went through the whole
sign-off of ``signoff/tru.toml`` at ``-j 6`` with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=128.72 period_ns=0.7407 setup_slack_ns=0.00426 hold_slack_ns=0.006747 ...

``make signoff`` then ran from a clean clone of commit 1b5e8ce, the release commit, with an empty build
folder. It rebuilt run 29, whose final DEF equals the work build's byte for byte, and ended::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check against the committed ``runs/signoff.csv`` included. Our own checks passed, and the
whole run ended without an error after 93 minutes (00:09 to 01:42). CI passed on a clean clone of 1b5e8ce
with an empty HOME, in 31.7 minutes, beside that run. The commits after 1b5e8ce change documents only.

Runs 27 and 28 (release 1.5)
----------------------------

Run 27, release 1.5's RTL from synthesis, went through the whole sign-off of ``signoff/tru.toml`` at
``-j 6`` with ``--record`` and failed two checks (release_1_5.rst)::

    SIGNOFF FAIL tru (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 28, run 27 with the routed ECO's feeder move and port register rule, went through the same run, which
wrote ``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=128.42 period_ns=0.7407 setup_slack_ns=0.007066 hold_slack_ns=0.00532 ...

``make signoff`` then ran from a clean clone of commit fe9766b, the release commit, with an empty build
folder. It rebuilt run 28, whose final DEF equals the work build's byte for byte, and ended::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check against the committed ``runs/signoff.csv`` included. Our own checks passed, and the
whole run ended without an error after 67 minutes (19:28 to 20:36). CI passed on a clean clone of fe9766b
with an empty HOME, in 20.7 minutes, beside that run. The commits after fe9766b change documents, run
records and the layout picture, and remove a script that no target uses.

Run 24 (releases 1.4 and 1.4.1)
-------------------------------

Run 24 is run 23's placement, spares and tree with the power grid's stacks built again with two rows of
cuts before global routing (congestion.rst), and release 1.4.1 is run 24 with the metal-only ECO of
eco.rst (trial 8). A work build of the scripts went through the whole sign-off of ``signoff/tru.toml`` at
``-j 6`` with ``--record`` before the timing ECO's relay buffers behind the filter gate were added, and
ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ECO layout before the OA21 change (trial 7) went through the whole sign-off of
``signoff/tru_eco.toml`` with ``--record`` and failed only the routing check, on the router's three
end-of-line markers::

    SIGNOFF FAIL tru_eco (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, record

Those runs wrote ``runs/signoff.csv``. The final layouts went through partial runs: release 1.4 passed
slack, electrical and routing (setup +7.1 ps at SS, hold +6.8 ps at FF), and release 1.4.1 passed frozen,
slack, electrical, routing and equiv (setup +8.2 ps, hold +6.8 ps, no cell added, removed, moved or
resized, 99 nets rerouted).

``make signoff`` then ran from a clean clone of commit 77b5a76, the release commit, with an empty build
folder, and CI's own run went beside its first 27 minutes. It built run 24 again, whose final DEF equals
``signoff/base.sha256``, and release 1.4's whole sign-off at ``-j 6`` ended ``SIGNOFF PASS tru: 29 passed``
(five checks not applicable), with the record check against the committed ``runs/signoff.csv`` included, and our own five checks passed. It then
synthesized the patched RTL, ran the ECO on run 24's database and ran release 1.4.1's whole sign-off::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tru_eco: 31 passed; not applicable: antenna, rebuilt, levels

Our own five checks then passed on release 1.4.1 as well, and ``make signoff`` ended without an error
after 156 minutes.

Run 23 (releases 1.4 and 1.4.1)
-------------------------------

Run 23 is run 22's netlist with 1,965 spare cells (spare_cells.rst), and release 1.4.1 is run 23 with the
metal-only ECO of eco.rst. A build of the release's scripts in a work folder went through the whole sign-off
of ``signoff/tru.toml`` at ``-j 6`` with ``--record`` and ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record of ``signoff/tru_eco.toml`` was made on trial 4 of eco.rst and ended::

    SIGNOFF FAIL tru_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record
            fail cells_added: 1 (at most 0)

Trial 6, the release's change, mends that goal and the hold at FF of +4.6 ps. The partial run on its
layout read::

    PASS  frozen       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.000856 hold_slack_ns=0.006772, cells_added 0, nets_rerouted 99

``make signoff`` then ran from a clean clone of commit 9b8a9b2, the release commit, with an empty build
folder, and CI's own run went beside its first 23 minutes. It built run 23 again, whose final DEF equals ``signoff/base.sha256``, and release 1.4's whole sign-off
ended ``SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the
record check against the committed ``runs/signoff.csv`` included, and our own five checks passed. It then
synthesized the patched RTL, ran the ECO on run 23's database, whose final DEF is byte for byte the work
build's, and ran release 1.4.1's whole sign-off at ``-j 4``::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  frozen       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tru_eco: 31 passed; not applicable: antenna, rebuilt, levels

Our own five checks then passed on release 1.4.1 as well, and ``make signoff`` ended without an error
after 161 minutes.

Run 22 (release 1.3.2)
----------------------

Run 22 is run 21's netlist with two more updates of the global routes after the last repair and the SLVT
clock gates of the routed ECO (congestion.rst). A build of the scripts and RTL of commit fc4aa2a in a work
folder went through the whole sign-off at ``-j 6`` with ``--record`` and wrote ``runs/signoff.csv``, which
commit 8c41a25 holds as the command wrote it. It ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean clone of commit 8c41a25, the release commit, with an empty build
folder, in 76 minutes, and ended without an error. It built run 22 again, whose final DEF is byte for byte
that of the work folder, and ran the whole sign-off at ``-j 4``, with CI's own run beside it for 19
minutes::

    PASS  lock         3 of 3 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks then ran on the same build::

    CLOCK TREE CHECK PASS   worst tree pin 47.2 ps at SS, 956 upper nets on M6 and M7
    AGED TIMING PASS        func setup +2.0 ps at SS, hold +7.1 ps at FF, flop to flop +15.6 ps at SS
    VT MIX PASS             SLVT 17.6% of 127,788 logic cells
    SCAN SHIFT PASS         60 chains, 28,335 flops, lengths 76 to 479
    RESET CHECK PASS        RTL and netlist, 4,558 samples each, none unknown

Main figures, with run 21's in brackets:

=====================================  ==================================================================
figure                                 run 22
=====================================  ==================================================================
setup at SS, func                      +1.97 ps at ``u_fill/beat_data[58]``, from ``fill_data[58]`` (+0.03)
setup, TT and FF                       +97.3 ps and +141.5 ps (+98.4, +141.9)
hold at FF, func                       +7.1 ps at ``u_crossbar/carry_words[256]`` (+5.1)
hold at SS                             +12.4 ps at ``u_writeback/port_data[102]`` (+9.9)
setup in shift mode at SS              +5.34 ns (+5.34)
power at the workload, TT              128.5 mW (128.5), macros 55.9 mW (55.9)
clock arrival, mean of gpu_clk         326.7 ps at SS, 250.3 ps at TT, 209.3 ps at FF (325.7, 249.2, 208.1)
port register skew                     30.7 ps at SS (30.5)
clock slew at the registers            34.4 ps at TT (34.2)
data slew                              0 pins over, worst 94.3 ps at SS (94.3)
static IR drop                         VDD 2.13%, VSS 1.91% (2.13%, 1.88%)
cells and area                         127,788 cells, 21,073 um2 of cells (127,766, 21,071)
=====================================  ==================================================================

Run 21 (release 1.3.1)
----------------------

Run 21 is run 20's netlist with the global-route work of runs/congestion.rst. A build of the scripts and
RTL of commit 4ad53b1 in a work folder went through the whole sign-off at ``-j 6`` with ``--record`` and
wrote ``runs/signoff.csv``, which commit 470948b holds as the command wrote it. It ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean clone of commit 470948b, the release commit, with an empty build
folder, in 81 minutes, and ended without an error. It built run 21 again, whose final DEF is byte
for byte that of the work folder, and ran the whole sign-off at ``-j 4``, with CI's own run beside it for
21 minutes and ``make views`` and ``make views-check`` beside our checks::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks then ran on the same build::

    CLOCK TREE CHECK PASS   worst tree pin 47.3 ps at SS, 955 upper nets on M6 and M7
    AGED TIMING PASS        func setup +0.0 ps at SS, hold +5.1 ps at FF, flop to flop +17.1 ps at SS
    VT MIX PASS             SLVT 17.6% of 127,766 logic cells
    SCAN SHIFT PASS         60 chains, 28,335 flops, lengths 76 to 479
    RESET CHECK PASS        RTL and netlist, 4,558 samples each, none unknown

Main figures, with run 20's in brackets:

=====================================  ==================================================================
figure                                 run 21
=====================================  ==================================================================
setup at SS, func                      +0.03 ps at ``u_reproject/u_counter_gate`` enable, from
                                       ``quad_valid`` (+6.9)
setup, TT and FF                       +98.4 ps and +141.9 ps (+97.1, +139.3)
hold at FF, func                       +5.1 ps at ``u_fill/g_entry[2].ring_row[1]`` (+6.5)
hold at SS                             +9.9 ps at ``u_writeback/port_data[114]`` (+13.4)
setup in shift mode at SS              +5.34 ns (+5.37)
power at the workload, TT              128.5 mW (127.9), macros 55.9 mW (56.0)
clock arrival, mean of gpu_clk         325.7 ps at SS, 249.2 ps at TT, 208.1 ps at FF (314.3, 240.0, 200.1)
port register skew                     30.5 ps at SS (26.2)
clock slew at the registers            34.2 ps at TT (31.3)
data slew                              0 pins over, worst 94.3 ps at SS (91.7)
static IR drop                         VDD 2.13%, VSS 1.88% (1.56%, 2.15%)
cells and area                         127,766 cells, 21,071 um2 of cells, 69.5% (124,280, 20,834, 69.2%)
routed wire                            1.466 m (1.472 m)
=====================================  ==================================================================

The setup at SS has no margin: the path from ``quad_valid`` to the clock gate's enable is set by the tree
(runs/congestion.rst). The sign-off command's reports of this run are in the clean build's
``build/signoff/tru``, which is not kept in the repository.

Run 20 (release 1.3)
--------------------

Run 20 is the layout of the area and power recovery (runs/recovery.rst). A build of the scripts and RTL of
commit 9bd3170 in a work folder went through the whole sign-off at ``-j 6`` with ``--record`` in 42
minutes, and wrote ``runs/signoff.csv``, which commit 1cc8e18 holds as the command wrote it. It ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean clone of commit 1cc8e18, the release commit, with an empty build
folder, in 76 minutes, and ended without an error. It built run 20 again, whose final DEF is byte for
byte that of the work folder, and ran the whole sign-off at ``-j 4``, with CI's own run beside it for its
first 17 minutes and ``make views`` and ``make views-check`` beside it later::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks then ran on the same build::

    CLOCK TREE CHECK PASS   worst tree pin 47.3 ps at SS, 1,009 upper nets on M6 and M7
    AGED TIMING PASS        func setup +6.9 ps at SS, hold +6.5 ps at FF, flop to flop +13.4 ps at SS
    VT MIX PASS             SLVT 21.0% of 124,280 logic cells
    SCAN SHIFT PASS         60 chains, 28,335 flops, lengths 76 to 479
    RESET CHECK PASS        RTL and netlist, 4,558 samples each, none unknown

Main figures, with run 18's in brackets:

=====================================  ==================================================================
figure                                 run 20
=====================================  ==================================================================
setup at SS, func                      +6.9 ps at ``u_fill/beat_data[152]``, from ``fill_data[152]`` (+3.1)
setup, TT and FF                       +97.1 ps and +139.3 ps (+97.4, +138.4)
hold at FF, func                       +6.5 ps (+2.5)
hold at SS                             +13.4 ps (+7.1)
setup in shift mode at SS              +5.37 ns (+5.31)
power at the workload, TT              127.9 mW (175.3), macros 56.0 mW (103.8)
clock arrival, mean of gpu_clk         314.3 ps at SS, 240.0 ps at TT, 200.1 ps at FF (334.5, 255.3, 212.3)
port register skew                     26.2 ps at SS (19.2)
clock slew at the registers            31.3 ps at TT (33.7)
data slew                              0 pins over, worst 91.7 ps at SS (92.7)
static IR drop                         VDD 1.56%, VSS 2.15% (1.79%, 1.87%)
cells and area                         124,280 cells, 20,834 um2 of cells, 69.2% (134,582, 21,273, 69.8%)
routed wire                            1.472 m (1.479 m)
DRC, routing and LVS                   0 markers in the judged rules, 0 violations, 0 shorts, 0 opens
=====================================  ==================================================================

Run 18 (release 1.2)
--------------------

Run 18 is run 15 with the routed ECO timed on sign-off's extraction (runs/hold_margin.rst). A build of
commit 3ad8765 in a work folder went through the whole sign-off at ``-j 6`` with ``--record`` in 38
minutes, and wrote ``runs/signoff.csv``, which commit c544a86 holds as the command wrote it. It ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean clone of commit 86edcd6, the release commit, with an empty build
folder, in 77 minutes, and ended without an error. It built run 18 again, whose final DEF is byte for byte that of the work folder, and ran the
whole sign-off at ``-j 4``, with CI's own run beside it for the first 20 minutes::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    figures: bench_lanes=4 bench_latency_cycles=15 bench_tile_cycles=128 synth_cells=84367
      die_area_um2=75816 core_area_um2=74607 cell_area_um2=21273 wire_length_um=1.4789e+06
      power_mw=175.34 period_ns=0.7407 setup_slack_ns=0.003122 hold_slack_ns=0.00251
      timed_endpoints=1.2412e+05 exceptions=18 excepted_endpoints=871 max_delays_ns=27.703
      tile_throughput=512 die_aspect=1.4952
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks then ran on the same build::

    CLOCK TREE CHECK PASS     worst tree pin 48.1 ps at SS, 44.1 ps at FF, 45.0 ps at TT, 977 upper nets
                              on M6 and M7
    AGED TIMING PASS          setup +3.1 ps at SS, hold +2.5 ps at FF (sign-off's figures)
    VT MIX PASS               SLVT 14.4% of 134,582 logic cells
    SCAN SHIFT PASS           60 chains, longest 479 flops
    RESET CHECK PASS          RTL and netlist, 4,558 samples each, none unknown

Main figures, with run 15's in brackets:

=====================================  ================================================================
item                                   figure on run 18 (run 15)
=====================================  ================================================================
setup, func, SS                        +3.12 ps, ``scan_in[43]`` to the scan input of
                                       ``u_crossbar/tap_records[580]`` (+5.09 ps)
hold, func, FF                         +2.51 ps, ``fill_data[56]`` to ``u_fill/beat_data[56]``
                                       (+2.26 ps)
setup at TT and FF                     +97.4 ps and +138.4 ps (+95.7 and +137.8 ps)
hold, func, SS                         +7.1 ps (+9.6 ps)
shift mode at SS                       setup +5.47 ns, hold +7.1 ps
data slew, worst pin                   92.7 ps at SS (limit 100), no pin over at any corner (91.4 ps)
clock slew at the registers            33.7 ps at TT (32.1 ps)
port skew, gpu_clk                     19.2 ps at SS (17.1 ps), limit 37.0 ps
power, workload at TT                  175.3 mW (175.3 mW)
static IR                              VDD 1.79% (12.5 mV), VSS 1.87% (13.1 mV), as on run 15
DRC, routing and LVS                   0 markers in the judged rules, 0 violations, 0 shorts, 0 opens
=====================================  ================================================================

Run 15 (release 1.1)
--------------------

Run 15 is run 14 with the clock tree finished in the routed ECO (commit 4b800dc). A build of that commit
in a work folder, whose final DEF is byte for byte that of a build from a clean clone of the same commit,
went through the whole sign-off at ``-j 6`` with ``--record`` in 42 minutes. It wrote
``runs/signoff.csv``, which commit d572c90 holds as the command wrote it, and ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean clone of commit d572c90, which holds those figures, with an empty
build folder, in 75 minutes, and ended without an error. It built run 15 again (the same final DEF) and
ran the whole sign-off at ``-j 4``, whose record check compared the figures with the committed file::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    figures: bench_lanes=4 bench_latency_cycles=15 bench_tile_cycles=128 synth_cells=84367
      die_area_um2=75816 core_area_um2=74607 cell_area_um2=21266 wire_length_um=1.4788e+06
      power_mw=175.31 period_ns=0.7407 setup_slack_ns=0.005092 hold_slack_ns=0.002262
      timed_endpoints=1.2412e+05 exceptions=18 excepted_endpoints=871 max_delays_ns=27.703
      tile_throughput=512 die_aspect=1.4952
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks then passed on the same build::

    CLOCK TREE CHECK PASS     worst tree pin 48.3 ps at SS, 43.2 ps at FF, 44.3 ps at TT, 973 upper nets
                              on M6 and M7
    AGED TIMING PASS          setup +11.2 ps at SS, hold +1.4 ps at FF
    VT MIX PASS               SLVT 14.4% of 134,458 logic cells
    SCAN SHIFT PASS           60 chains, longest 479 flops
    RESET CHECK PASS          RTL and netlist, 4,558 samples each, none unknown

Main figures, with run 14's in brackets:

=====================================  ================================================================
item                                   figure on run 15 (run 14)
=====================================  ================================================================
setup, func, SS                        +5.09 ps, ``quad_valid`` to the enable of
                                       ``u_reproject/u_counter_gate`` (+0.17 ps)
hold, func, FF                         +2.26 ps, ``u_window/g_capture[13].word[61]`` to
                                       ``u_window/footprint[829]`` (+2.74 ps)
setup at TT and FF                     +95.7 ps and +137.8 ps (+96.9 and +138.9 ps)
shift mode at SS                       setup +5.31 ns, hold +9.6 ps
data slew, worst pin                   91.4 ps at SS (limit 100), no pin over at any corner (91.4 ps)
clock slew at the registers            32.1 ps at TT (33.7 ps)
port skew, gpu_clk                     17.1 ps at SS (16.6 ps), limit 37.0 ps
power, workload at TT                  175.3 mW (175.2 mW)
static IR                              VDD 1.79% (12.5 mV), VSS 1.87% (13.1 mV), as on run 14
DRC, routing and LVS                   0 markers in the judged rules, 0 violations, 0 shorts, 0 opens
=====================================  ================================================================

Run 14 (release 1.0)
--------------------

``make signoff`` ran from a clean checkout of commit 42e3902 with an empty build folder: synthesis, the
layout at full size to GDS (run 14), the whole sign-off at ``-j 4`` in 51 minutes, then our own checks.
The sign-off verdict was SIGNOFF FAIL, on the record check alone, with 28 checks passed::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       5 of 6 items passed
          fail listed: 14 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL tru (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
          rebuilt, levels, faults

Main figures of run 14
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ================================================================
item                                   figure
=====================================  ================================================================
setup, func, SS                        +0.17 ps, ``scan_in[27]`` to ``u_crossbar/carry_select[175]``
hold, func, FF                         +2.74 ps, ``u_crossbar/carry_words[244]`` to a capture register
setup at TT and FF                     +96.9 ps and +138.9 ps
shift mode at SS                       setup +5.47 ns, hold +9.6 ps
data slew, worst pin                   91.4 ps at SS (limit 100), no pin over at any corner
clock slew at the registers            33.7 ps at TT (limit 50)
port skew, gpu_clk                     16.6 ps at SS (limit 37.0)
power, workload at TT                  175.2 mW
static IR                              VDD 1.79% (12.5 mV), VSS 1.87% (13.1 mV), limit 3%
DRC                                    0 markers in the judged rules, on 157 of 782 windows
routing and LVS                        0 violations, 0 shorts, 0 opens
coverage                               100% of lines, 97.1% of branches
mutants                                30 of 30 caught, 20 of 20 in control logic
die                                    336.69 x 225.18 um (75,816 um2), aspect 1.495
=====================================  ================================================================

The record
~~~~~~~~~~

The record check compares the run's main figures with ``runs/signoff.csv``, which held only the bench
figures. The sign-off command writes the others with ``--record``, which this run did not use.

Whole run with ``--record``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command then ran whole once more on the same build of run 14, at ``-j 5`` with
``--record``, into its own folder. It wrote the layout's figures into ``runs/signoff.csv``, which is
committed as it wrote it, and ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check gave the same figures as the first run (setup +0.165 ps at SS, hold +2.741 ps at FF,
175.17 mW, 0 data pins over the slew limit, 1.79% and 1.87% of IR drop).

Check of the committed figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the committed ``runs/signoff.csv``, the checks that give its figures (bench, size, placement,
goals, constrained, exceptions, sdc, slack, power, routing) and the record check were run once more on
the same build at ``-j 6``. All eleven passed in 36 minutes::

    PASS  record       19 of 19 items passed
    SIGNOFF PARTIAL tru (not signed off): 11 passed; not run: lock, design, coverage, mutants, gatesim,
          equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners,
          parasitics, clocks, electrical, rebuilt, levels, faults

Clean ``make signoff`` with the committed figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran from a clean clone of commit d94a9c7, which holds the committed
``runs/signoff.csv`` and the same flow scripts as 42e3902, with an empty build folder, in 72 minutes.
The layout it built is run 14 again: the whole sign-off gave the same figures, and the record check
compared them with the committed file. The sign-off command's summary::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    figures: bench_lanes=4 bench_latency_cycles=15 bench_tile_cycles=128 synth_cells=84367
      die_area_um2=75816 core_area_um2=74607 cell_area_um2=21246 wire_length_um=1.4784e+06
      power_mw=175.17 period_ns=0.7407 setup_slack_ns=0.000165 hold_slack_ns=0.002741
      timed_endpoints=1.2412e+05 exceptions=18 excepted_endpoints=871 max_delays_ns=27.703
      tile_throughput=512 die_aspect=1.4952
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks then ran on the same build, and the target ended with an error because one failed::

    CLOCK TREE CHECK FAIL     29 pins over 50 ps at SS (worst 65.0 ps), 2 at FF and at TT
    AGED TIMING PASS          setup +0.3 ps at SS, hold +1.5 ps at FF
    VT MIX PASS               SLVT 14.4% of 134,236 logic cells
    SCAN SHIFT PASS           60 chains, longest 479 flops
    RESET CHECK PASS          RTL and netlist, 4,558 samples each, none unknown

The synthesized count in the figures, 84,367, leaves out the 20 macros that the synthesis report's
84,387 counts.
