export PLATFORM = asap7
export DESIGN_NAME = gwadar_swdp
export DESIGN_NICKNAME = gwadar_swdp
# The stock metrics reports took about four minutes a stage at this size. flow/report_place.tcl gives
# the placement figures instead.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export SYNTH_HIERARCHICAL = 0
# Adders go to ABC, because the stock map's FAx1 and HAxp5 chains are slow at 1 GHz.
export ADDER_MAP_FILE :=
# Without wires, RVT alone missed clk_core by about 370 ps, and this mix met it with about 13% SLVT
# cells. The first flavour named gives the flops and clock buffers.
export ASAP7_USE_VT ?= LVT RVT SLVT

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# CORNERS
# The SRAM has a typical view only, which stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
-include $(WORK_HOME)/floorplan/outline.mk
export FLOORPLAN_PLAN = $(WORK_HOME)/floorplan/plan.tcl
export CROSSINGS_SDC = constraints/crossings.sdc
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = $(WORK_HOME)/scan_chains.tsv
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl

# ROUTING
export DETAILED_ROUTE_END_ITERATION = 64
export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl
