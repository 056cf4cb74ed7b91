export DESIGN_NAME = irc_combiner
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
FD_SC_HD_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/irc_combiner.sdc
export SYNTH_HDL_FRONTEND = slang

# the sdc leaves scan_en free in the flow, so that shift paths get hold repair
export FLOW_FREE_SCAN_EN = 1

# sram views, run-time copies made by flow/views.sh
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners for repair; the sram has a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FD_SC_HD_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(FD_SC_HD_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# the stock adder map missed the clock by 8 ns at the floorplan; the speed script keeps
# the cell count near the plan, and the rls is retimed for it
export ABC_AREA = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# enable flops have a slow scan twin (sedfxtp); map enables to a mux ahead of a plain flop
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# floorplan
export FLOORPLAN_UTILIZATION ?= 46
# cells and macros of the netlist at rtl freeze, which fixed the outline
export FREEZE_AREA_UM2 = 1914857
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_HALO_UM = 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_feeds.tcl

# routing layers
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# placement
# the band holds about four times the cell area, so spread the logic to keep met1 and met2 routable
export PLACE_DENSITY = 0.30
# timing-driven placement took 38 of the flow's minutes at this size; setup is repaired
# after the tree instead
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
# clock gates move to their registers before the tree, and the built tree is balanced
# (root buffers, gated branches, srams, axi_clk) before timing repair
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_gates.tcl
export CLOCK_BALANCE_TCL = $(PROJECT_DIR)/flow/clock_balance.tcl

# clock tree
# the tree step's own repair runs before the port budgets follow the tree, so it is skipped
export SKIP_CTS_REPAIR_TIMING = 1
# the stock arguments, without dummy loads: a dummy load is a clock buffer that drives nothing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export PROJECT_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/groute.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/groute_repair.tcl
export USE_FILL = 1
export SKIP_REPORT_METRICS = 1

# the ECO runs as a stage of its own on the router's saved database (flow/eco_stage.sh)
export ECO_DONT_USE_CELLS = $(DONT_USE_CELLS)

# repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
