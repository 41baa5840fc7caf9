# TRU block build. The tool commands live in tools/tools.mk.

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PARAMETERS ?= LANES=4
SIGNOFF_CONFIG = signoff/tru.toml

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk

.PHONY: all bench early check-floorplan ci signoff

all: final

# Sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out $(BUILD)/signoff/early

# The test command of the repository, as CI runs it: the source checks of the sign-off command, the layout at
# full size through detailed routing with its checks and the equivalence proof, the early sign-off of the
# placed design, and the floorplan check
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci
	$(MAKE) flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def -j 4 --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan

# Six jobs keep a whole run within the machine's memory.
SIGNOFF_JOBS ?= 6

# Whole sign-off from a clean build, then our own checks. The checks run even when sign-off fails, and either
# failure fails the target.
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tru; status=$$?; \
	    $(MAKE) -k checks || exit 1; test $$status -eq 0 || exit $$status

# CI: synthesis through detailed routing and the timing ECO at full size, the routed checks, then
# equivalence of the repaired netlist with the RTL
.PHONY: flow-ci
flow-ci:
	$(MAKE) eco
	$(MAKE) route-checks CHECK_STAGE=5_eco CHECK_DRC_REPORT=$(LAYOUT_REPORTS)/5_eco_drc.rpt
	$(MAKE) equivalence EQ_STAGE=5_eco

# IR feed points from the final layout, a generated file that is committed with its generator
.PHONY: bumps
bumps:
	python3 scripts/bump_sources.py $(LAYOUT_RESULTS)/6_final.def signoff/tru.bumps.toml

# The bench at two lanes. The sign-off bench takes no parameter override, so this builds it on a copy of the top
# whose LANES default is 2.
LANES2_DIR = $(BUILD)/lanes2
LANES2_TEST ?= +test=workload
LANES2_SOURCE ?= .

.PHONY: lanes2
lanes2:
	mkdir -p $(LANES2_DIR)/rtl
	sed 's/^\( *parameter LANES = \)4,/\12,/' $(LANES2_SOURCE)/rtl/tru.v > $(LANES2_DIR)/rtl/tru.v
	grep -q '^ *parameter LANES = 2,' $(LANES2_DIR)/rtl/tru.v
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
	    --Mdir $(LANES2_DIR)/obj --top-module tru_tb -o bench model/cells/ICGx1_ASAP7_75t_R.v model/fakeram7_64x256.v \
	    model/fakeram_256x128.v $(addprefix $(LANES2_SOURCE)/,$(filter-out rtl/tru.v,$(RTL_FILES))) $(LANES2_DIR)/rtl/tru.v \
	    $(LANES2_SOURCE)/model/tru_model.sv $(LANES2_SOURCE)/tb/tru_tb.sv \
	    > $(LANES2_DIR)/build.log 2>&1 || (tail -20 $(LANES2_DIR)/build.log; exit 1)
	$(LANES2_DIR)/obj/bench $(LANES2_TEST) > $(LANES2_DIR)/bench.log 2>&1; status=$$?; \
	    grep '^FIGURE\|^BENCH' $(LANES2_DIR)/bench.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(LANES2_DIR)/bench.log

# Own checks on the final layout and netlist, each failing on a violation or on anything it cannot read
CHECKS = $(BUILD)/checks
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
FINAL_NETLIST = $(LAYOUT_RESULTS)/6_final.v
STITCH_LOG = $(LAYOUT_LOGS)/4_1_cts.log
CHECK_RTL = $(RTL_FILES)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FINAL_DEF)

.PHONY: checks clock-tree-check aged-timing vt-mix scan-shift reset-check

checks: clock-tree-check aged-timing vt-mix scan-shift reset-check

clock-tree-check:
	test -f $(FINAL_DEF)
	mkdir -p $(CHECKS)
	$(CHECK_ENV) CHECK_REPORT_DIR=$(CHECKS)/clock_tree $(OPENROAD) -no_splash -exit scripts/clock_tree_check.tcl \
	    > $(CHECKS)/clock_tree.txt 2>&1; status=$$?; tail -40 $(CHECKS)/clock_tree.txt; exit $$status

aged-timing:
	test -f $(FINAL_DEF)
	mkdir -p $(CHECKS)
	$(CHECK_ENV) CHECK_REPORT_DIR=$(CHECKS)/aged_timing $(OPENROAD) -no_splash -exit scripts/aged_timing.tcl \
	    > $(CHECKS)/aged_timing.txt 2>&1; status=$$?; tail -30 $(CHECKS)/aged_timing.txt; exit $$status

vt-mix:
	test -f $(FINAL_DEF)
	mkdir -p $(CHECKS)
	$(CHECK_ENV) $(OPENROAD) -no_splash -exit scripts/vt_mix.tcl > $(CHECKS)/vt_mix.txt 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(CHECKS)/vt_mix.txt; exit $$status

scan-shift:
	test -f $(FINAL_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) \
	    --work $(CHECKS)/scan_shift --threads 4 --stitch-log $(STITCH_LOG)

reset-check:
	test -f $(FINAL_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) $(RESET_SIM) $(CHECKS)/reset $(FINAL_NETLIST) $(CHECK_RTL)

# Spare-cell tables and the picture of the spares over the units (runs/spare_cells.png, a generated file
# committed with its generator) for runs/spare_cells.rst
.PHONY: spare-report
spare-report:
	SPARE_DB=$(FINAL_DB) SPARE_CELLS=$(BUILD)/spare_cells.csv $(LAYOUT_SCRIPT) scripts/spare_dump.tcl > $(BUILD)/spare_dump.log 2>&1
	python3 scripts/spare_report.py $(BUILD)/spare_cells.csv --picture runs/spare_cells.png

# The README's floorplan picture (units' cells in colour, macro outlines, upper clock nets), a generated file
# committed with its generator
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PNG=doc/layout.png openroad -gui -no_splash -exit \
	    scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)
	grep '^Picture:' $(BUILD)/picture.log

# Hand-off views of the final layout, written into their own folder: the GDS with the database and DEF
# that it came from, the LEF abstract, the timing model of each corner, the netlist with and without
# physical cells, each corner's parasitics, the constraints of both modes as read on the layout, and the
# pin order. Run it after make final or make signoff; it leaves the flow's results as they are.
VIEWS = $(BUILD)/views
FINAL_DB = $(LAYOUT_RESULTS)/6_final.odb
PYTHON_EXE ?= python3
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS) VIEW_THREADS=$(THREADS)

.PHONY: views views-check views-pins views-netlists views-sdc views-timing views-equivalence pin-order

# The kit has one set of extraction rules, so both corners' SPEF files are one extraction, made by the open
# layout tool with the kit's via resistances as sign-off makes it.
VIEW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)

# The timing models come from the functional constraints without the port driving cells, because the
# model would count the clock port's driver into every arc. Each corner has a session of its own, so the
# fast model keeps the fast clock-to-output. The layout tool ages only the setup and hold arcs, so
# model_aging.py applies the grade's derates to the delay arcs after it.
views:
	test -f $(FINAL_DB)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	grep -q '^set_driving_cell' constraints/tru_func.sdc
	grep -v '^set_driving_cell' constraints/tru_func.sdc > $(VIEWS)/view_func.sdc
	EXTRACT_LEFS="$(VIEW_LEFS)" EXTRACT_DEF=$(FINAL_DEF) EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    EXTRACT_SPEF=$(VIEWS)/tru_slow.spef PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -exit scripts/extract.tcl \
	    > $(VIEWS)/logs/extract.log 2>&1 || { tail -20 $(VIEWS)/logs/extract.log; exit 1; }
	grep '^EXTRACT written' $(VIEWS)/logs/extract.log
	cp $(VIEWS)/tru_slow.spef $(VIEWS)/tru_fast.spef
	for corner in slow fast; do \
	    $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/view_func.sdc $(LAYOUT_SCRIPT) scripts/views_write.tcl \
	        > $(VIEWS)/logs/write_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/write_$$corner.log; exit 1; }; \
	    grep '^VIEW' $(VIEWS)/logs/write_$$corner.log; \
	    python3 scripts/model_aging.py $(VIEWS)/tru_$$corner.lib constraints/grade.tcl || exit 1; \
	done
	for mode in func shift; do \
	    $(VIEW_ENV) VIEW_MODE=$$mode $(OPENROAD) -no_splash -exit scripts/views_sdc.tcl \
	        > $(VIEWS)/logs/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
	    grep '^VIEW' $(VIEWS)/logs/sdc_$$mode.log; \
	done
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS)/tru.gds
	cp $(FINAL_DB) $(VIEWS)/tru.odb
	cp $(LAYOUT_RESULTS)/6_final.def $(VIEWS)/tru.def
	python3 scripts/pin_order.py $(VIEWS)/tru.lef $(VIEWS)/pin_order.csv
	cd $(VIEWS) && sha256sum tru.gds tru.odb tru.def tru.lef tru_slow.lib tru_fast.lib tru.v tru_physical.v \
	    tru_slow.spef tru_fast.spef tru_func.sdc tru_shift.sdc view_func.sdc pin_order.csv > views.sha256

# The committed pin-order table, generated from the LEF view
pin-order:
	python3 scripts/pin_order.py $(VIEWS)/tru.lef doc/pin_order.csv

# Read-back of the views, each by the tool that uses it
views-check: views-pins views-netlists views-sdc views-timing views-equivalence

views-pins:
	$(PYTHON_EXE) scripts/views_pins.py --lef $(VIEWS)/tru.lef --def $(VIEWS)/tru.def --gds $(VIEWS)/tru.gds

views-netlists:
	python3 scripts/views_netlists.py $(VIEWS)/tru.v $(VIEWS)/tru_physical.v

# Each mode's constraints on the netlist view. A name that matches nothing shows only as the timer's
# warning, so the log is searched for it too.
views-sdc:
	for mode in func shift; do \
	    log=$(VIEWS)/logs/sdc_check_$$mode.log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEWS) VIEW_THREADS=$(THREADS) VIEW_MODE=$$mode \
	        $(OPENROAD) -no_splash -exit scripts/views_sdc_check.tcl > $$log 2>&1 || { grep '^FAIL' $$log; exit 1; }; \
	    if grep -i 'not found\|matches nothing\|matched no' $$log; then echo "VIEW SDC $$mode FAIL: unmatched names"; exit 1; fi; \
	    grep '^VIEW SDC' $$log; \
	done

# The timing models against the block itself, both in the open timer, the block from the views' netlist
# and parasitics
VIEW_CHECK = $(VIEWS)/check
views-timing:
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	for corner in slow fast; do \
	    for side in block model; do \
	        PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEWS) VIEW_THREADS=$(THREADS) VIEW_CORNER=$$corner VIEW_SIDE=$$side \
	            VIEW_CHECK_DIR=$(VIEW_CHECK) $(OPENROAD) -no_splash -exit scripts/views_timing.tcl \
	            > $(VIEW_CHECK)/$${side}_$$corner.log 2>&1 || { tail -30 $(VIEW_CHECK)/$${side}_$$corner.log; exit 1; }; \
	    done; \
	    grep '^VIEW CHECK\|^VIEW PORTS' $(VIEW_CHECK)/model_$$corner.log; \
	done

views-equivalence:
	$(MAKE) equivalence EQ_NETLIST=$(VIEWS)/tru.v EQ_WORK=$(realpath $(BUILD))/equivalence_views
