# Tool invocations: synthesis by gatesyn, layout by laypnr in the OpenROAD flow scripts.
# The build names only the variables and targets defined here.

THREADS ?= 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR := $(shell command -v laypnr)

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tru.v
SYNTH_LOG = $(SYNTH_DIR)/synth.log
# Modules kept whole, for the cell counts per unit and so that the test bypass of each reset synchronizer
# stays one cell that case analysis can cut.
SYNTH_UNITS ?= reproject fill_sequencer history_window tap_crossbar bilinear_filter reuse_test rate_select \
    writeback register_port config_registers reset_synchronizer synchronizer clock_gate

# The netlist is made again when the RTL parameters change too.
SYNTH_PARAMETER_FILE = $(SYNTH_DIR)/parameters.txt
$(shell mkdir -p $(SYNTH_DIR); echo '$(RTL_PARAMETERS)' | cmp -s - $(SYNTH_PARAMETER_FILE) || \
    echo '$(RTL_PARAMETERS)' > $(SYNTH_PARAMETER_FILE))

# flow/flow.mk adds the content stamp of the synthesis inputs as this rule's prerequisite.
SYNTH_SCRIPTS = tools/synth.tcl
# Synthesis reads a snapshot of the RTL, which the equivalence check reads too, so that an edit made while
# the flow runs cannot split the two. sources.sha256 names the RTL of every figure after it.
# SYNTH_SOURCE is the folder that holds the RTL: the project, or the patched copy of release 1.4.1.
SYNTH_SOURCE ?= .
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))
$(SYNTH_NETLIST):
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)
	tar cf - -C $(SYNTH_SOURCE) $(RTL_FILES) | tar xf - -C $(SYNTH_DIR)
	cd $(SYNTH_DIR) && sha256sum $(RTL_FILES) > sources.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=tru SYNTH_SOURCES="$(SYNTH_RTL)" SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	SYNTH_SDC=constraints/tru_synth.sdc SYNTH_DIR=$(SYNTH_DIR) SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(SYNTH_LOG) 2>&1 || (tail -20 $(SYNTH_LOG); exit 1)

# layout
# The flow takes the netlist and the flow SDC as its synthesis results. Naming both with -o keeps its own
# synthesis from running again, and the hook scripts that the flow itself lists as inputs are named with
# -o too, so that only their content counts (flow/flow.mk). A netlist or SDC of new content removes the
# first database, and every stage after it is made again.
LAYOUT_WORK = $(abspath $(BUILD)/flow)
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/tru/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/tru/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/tru/base
LAYOUT_HOOKS = $(addprefix $(CURDIR)/flow/,pins.tcl macros.tcl pdn.tcl layers.tcl route_prepare.tcl)
LAYOUT_SDC_FILES = constraints/tru_flow.sdc constraints/tru_func.sdc constraints/grade.tcl
LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(LAYOUT_HOOKS))

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) FORCE
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_WORK)/stamps
	cat $(SYNTH_NETLIST) $(LAYOUT_SDC_FILES) | sha256sum > $(LAYOUT_WORK)/stamps/netlist.new
	if ! test -f $@ || ! cmp -s $(LAYOUT_WORK)/stamps/netlist.new $(LAYOUT_WORK)/stamps/netlist.sha256; then \
	    cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; \
	    cp constraints/tru_flow.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	    rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc; \
	    mv $(LAYOUT_WORK)/stamps/netlist.new $(LAYOUT_WORK)/stamps/netlist.sha256; \
	fi

.PHONY: FORCE
FORCE:

# The router's own repair options that the layout scripts take: hold on global routes only at ends that
# fail, and in the ECO setup a few cells at a time
export GRT_HOLD_OPTIONS = -hold_missed_only
export ECO_SETUP_OPTIONS = -few_cells
export ECO_HOLD_OPTIONS = -hold_missed_only

# Slew and load repair buffers the nets of ports under case analysis too (test_mode), and the router's own
# command holds the clock trunks to their layers by name
export REPAIR_DESIGN_OPTIONS = -case_ports
export NET_LAYERS_COMMAND = set_net_routing -layers

# The layout tool times two inputs of a gate that carry one signal as switching together, which the open
# timer never does. The views' sessions time them one by one, so that the timing model agrees with the block
# as sign-off times it.
export SEPARATE_INPUTS_COMMAND = set_joint_inputs 0

# A DEF and a netlist of a stage's database, for the open tools, the equivalence check and the early
# sign-off run: $(call layout_def,STAGE)
layout_def = echo 'read_db $(LAYOUT_RESULTS)/$(1).odb; write_def $(LAYOUT_RESULTS)/$(1).def; \
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(LAYOUT_RESULTS)/$(1)_netlist.v' > $(LAYOUT_WORK)/$(1)_def.tcl && \
    $(LAYPNR) -exit $(LAYOUT_WORK)/$(1)_def.tcl > $(LAYOUT_LOGS)/$(1)_def.log 2>&1

# Any other target of the flow, such as layout-clean_place
layout-%:
	$(LAYOUT) $*

# Figures of a stage already made, for the run record: make report-3_place
report-%:
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl REPORT_STAGE=$* RUN_LOG_NAME_STEM=$*_figures \
	    > /dev/null
	grep -v '^read\|^source\|^\[' $(LAYOUT_LOGS)/$*_figures.log > $(LAYOUT_REPORTS)/$*_figures.txt
	grep 'GRT-9038\|GRT-9010\|GRT-9011\|GRT-9012' $(LAYOUT_LOGS)/$*_figures.log >> $(LAYOUT_REPORTS)/$*_figures.txt || true

# equivalence
# The last layout netlist against the RTL, with the scan chains held off: scan_en at 0 and the scan outputs
# taken off both sides. The check runs in the real folder of the build, since it refuses a path through a
# link, and its inputs lie one folder below. Only exit 0 passes.
EQ_STAGE ?= 6_final
EQ_NETLIST ?= $(LAYOUT_RESULTS)/$(EQ_STAGE)_netlist.v
EQ_WORK = $(realpath $(BUILD))/eqcheck
EQ_LIBS = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,L R SL, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQ_BUDGET_S ?= 1200

# A metal-only ECO keeps its new registers in spare flops. The copy of the netlist gives each the instance
# name that synthesis of the patched RTL gave the register, because the check pairs registers through the
# synthesis ladder, and with five new registers unnamed it found no relation at all. The names only guide
# the search, since the registers stay free and the certificate is proved.
EQ_ECO_CHANGE ?=
EQ_ECO_REGISTERS ?=
EQ_NETLIST_OPTIONS = $(if $(EQ_ECO_CHANGE),--eco-change $(EQ_ECO_CHANGE) --ladder $(SYNTH_DIR)/stages/ladder.txt \
    $(foreach register,$(EQ_ECO_REGISTERS),--eco-register '$(register)'))

.PHONY: equivalence
equivalence:
	test -f $(EQ_NETLIST)
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in/lib
	for lib in $(EQ_LIBS); do \
	    case $$lib in *.gz) gunzip -c $$lib > $(EQ_WORK)/in/lib/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(EQ_WORK)/in/lib/ ;; esac; \
	done
	gatesyn ref --top tru $(addprefix -G ,$(RTL_PARAMETERS)) $(addprefix --lib ,$(EQ_LIBS)) \
	    --remove-port scan_out -o $(EQ_WORK)/in/ref.v $(SYNTH_RTL) > $(EQ_WORK)/ref.log 2>&1 || \
	    (tail -20 $(EQ_WORK)/ref.log; exit 1)
	python3 tools/eq_netlist.py tru $(EQ_NETLIST) $(EQ_WORK)/in/net.v scan_out $(EQ_NETLIST_OPTIONS)
	cp -r $(SYNTH_DIR)/stages $(EQ_WORK)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tru'"; \
	  echo "verilog_design2_top: 'tru'"; \
	  echo "liberty_files: [$$(cd $(EQ_WORK) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['gpu_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    echo "eqcheck exit $$status"; test $$status -eq 0

# Checks of the routed design (flow/route_checks.tcl). A name in a mode's constraints that matches
# nothing shows only as the timer's warning, so the log is searched for it too.
.PHONY: route-checks
route-checks:
	$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/route_checks.tcl RUN_LOG_NAME_STEM=route_checks > /dev/null 2>&1; \
	    log=$(LAYOUT_LOGS)/route_checks.log; \
	    grep '^FAIL\|^ROUTE CHECKS\|slack at\|macros checked' $$log; \
	    if grep -i 'not found\|matches nothing\|matched no' $$log; then echo 'ROUTE CHECKS FAIL: unmatched names'; exit 1; fi; \
	    grep -q '^ROUTE CHECKS PASS' $$log

# A Tcl script in a layout session of its own, such as the writers of the hand-off views
LAYOUT_SCRIPT = $(LAYPNR) -exit

# own checks: the open timer, and the simulator's reset bench
OPENROAD ?= $(shell command -v openroad)

# The routed ECO times on parasitics that the open layout tool extracts with the kit's via resistances, as
# sign-off does, because laypnr's extraction leaves them out (scripts/extract.tcl).
export OPEN_LAYOUT_TOOL = $(OPENROAD)
RESET_SIM = tools/reset_sim.sh
