# OpenROAD flow settings for the block on ASAP7, by stage

export PLATFORM = asap7
export DESIGN_NAME = tru
export DESIGN_NICKNAME = tru
export BLOCK_FLOW = $(abspath $(dir $(DESIGN_CONFIG)))
export BLOCK_ROOT = $(abspath $(BLOCK_FLOW)/..)

# libraries
# LVT comes first, so flops, taps, ties and hold buffers are LVT. Synthesis reads SS; layout repairs at SS
# and FF, with the macros' typical view in both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every flop must keep a scan twin, and clock gates come only from the RTL. The platform sets this list with
# a plain assignment after ours, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* \
    DHLx* DLLx* SDFL* ICGx*

# The layout keeps scan_en free so that repair sees the shift paths too.
export SDC_FILE = $(BLOCK_ROOT)/constraints/tru_flow.sdc

# floorplan
# The outline was frozen with the RTL: a core of 334.53 x 223.02 um holds the 14,257 um2 of cells and
# 30,516 um2 of macros of the synthesis at RTL freeze at 60.0%, and the die adds a 1.08 um margin for the pins.
export CORE_AREA = 1.08 1.08 335.61 224.10
export DIE_AREA = 0 0 336.69 225.18
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(BLOCK_FLOW)/pins.tcl
export FASTROUTE_TCL = $(BLOCK_FLOW)/layers.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macros.tcl
# The channel logic sits right at the macro pins, so the macro placer keeps no soft halo around them.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# Timed placement buffers nets while the cells are still spread out (overflow 0.3), against wires far
# longer than they end up. Run 5 kept 41,490 such buffers and inverters, over a fifth of the cell area,
# so none are kept, and slew, load and setup are left to the repairs after placement and after the tree.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(BLOCK_FLOW)/design_repair.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/route_overflow.tcl

# clock tree
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(BLOCK_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(SDC_FILE)
# Hold after the tree is repaired with 4 ps to spare, for the difference between estimated and extracted wires at FF.
# At 10 ps every scan link between flops of one leaf took a hold buffer, some 6,000 of them.
export HOLD_SLACK_MARGIN = 4
# Global route repairs hold with no margin (flow/route_prepare.tcl), and the ECO after routing on extracted
# wires (flow/eco.tcl).
export SETUP_SLACK_MARGIN = 0

# finish
export PRE_FINAL_REPORT_TCL = $(BLOCK_FLOW)/final_rc.tcl
