# Block build stages; tools/tools.mk holds the commands

.PHONY: synth floorplan place cts grt route eco final check-floorplan

# Stages are redone when the content of their inputs changes, not their dates. Each stage keeps a stamp with
# the hashes of its scripts and inputs, and the stamp file is written again only when a hash differs, so
# its date moves only then. $(call content_stamp,NAME,FILES) gives the stamp's path.
STAMPS = $(LAYOUT_WORK)/stamps
content_stamp = $(shell mkdir -p $(STAMPS); sha256sum $(2) | cmp -s - $(STAMPS)/$(1).sha256 || \
    sha256sum $(2) > $(STAMPS)/$(1).sha256)$(STAMPS)/$(1).sha256

SYNTH_INPUTS = $(if $(filter .,$(SYNTH_SOURCE)),$(RTL_FILES),$(addprefix $(SYNTH_SOURCE)/,$(RTL_FILES))) $(SYNTH_PARAMETER_FILE) $(SYNTH_SCRIPTS) constraints/grade.tcl \
    constraints/tru_func.sdc constraints/tru_synth.sdc
FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/layers.tcl \
    flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/port_registers.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/enable_tree.tcl flow/design_repair.tcl
CTS_SCRIPTS = flow/clock_tree.tcl flow/clock_repair.tcl flow/clock_figures.tcl flow/scan_reorder.tcl \
    flow/hold_repair.tcl
GRT_SCRIPTS = flow/layers.tcl flow/route_prepare.tcl flow/hold_repair.tcl flow/design_repair.tcl \
    flow/route_overflow.tcl

SYNTH_STAMP ?= synth
$(SYNTH_NETLIST): $(call content_stamp,$(SYNTH_STAMP),$(SYNTH_INPUTS))

# A changed stage removes that stage's first database, so the stage and every later one are made again.
$(LAYOUT_WORK)/floorplan.scripts: $(call content_stamp,floorplan,$(FLOORPLAN_SCRIPTS))
	rm -f $(LAYOUT_RESULTS)/2_1_floorplan.odb
	touch $@

$(LAYOUT_WORK)/place.scripts: $(call content_stamp,place,$(PLACE_SCRIPTS))
	rm -f $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(LAYOUT_WORK)/cts.scripts: $(call content_stamp,cts,$(CTS_SCRIPTS))
	rm -f $(LAYOUT_RESULTS)/4_1_cts.odb
	touch $@

$(LAYOUT_WORK)/grt.scripts: $(call content_stamp,grt,$(GRT_SCRIPTS))
	rm -f $(LAYOUT_RESULTS)/5_1_grt.odb
	touch $@

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_WORK)/floorplan.scripts
	$(LAYOUT) floorplan
	$(call layout_def,2_floorplan)

place: floorplan $(LAYOUT_WORK)/place.scripts
	$(LAYOUT) place
	$(call layout_def,3_place)

cts: place $(LAYOUT_WORK)/cts.scripts
	$(LAYOUT) cts
	$(call layout_def,4_cts)

grt: cts $(LAYOUT_WORK)/grt.scripts
	$(LAYOUT) grt
	$(call layout_def,5_1_grt)

route: grt
	$(LAYOUT) route
	$(call layout_def,5_route)

# Timing ECO on the routed database. It reads the router's own result (5_3_fillcell) and writes 5_eco, which
# then stands in for 5_route, so that finishing starts from the repaired layout.
eco: route
	rm -f $(LAYOUT_REPORTS)/5_eco_drc.rpt
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep '^ECO' $(LAYOUT_LOGS)/5_4_eco.log
	$(call layout_def,5_eco)

final: eco
	cp $(LAYOUT_RESULTS)/5_eco.odb $(LAYOUT_RESULTS)/5_route.odb
	cp $(LAYOUT_RESULTS)/5_eco.sdc $(LAYOUT_RESULTS)/5_route.sdc
	$(LAYOUT) finish
	$(call layout_def,6_final)

# Floorplan and scan targets on the placed design
check-floorplan: place
	CHECK_DEF=$(LAYOUT_RESULTS)/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl
