# Layout settings of the decoder block

export DESIGN_NAME = ldpc_dec
export DESIGN_NICKNAME = ldpc_dec
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_64x64_c2_bm_bist

# Netlist and constraints
export SDC_FILE = $(DESIGN_SDC)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# sg13g2_slgcp_1 stays usable for the instantiated clock gates, so the
# platform's list is replaced rather than extended.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Libraries at both corners, SRAM views included
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib

# Floorplan: outline from the netlist's area, SRAMs and pins by the plan
export FLOW_DIR
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# Core of the frozen RTL: 1,518,428 um2 of cells and 1,448,711 um2 of
# macros at 56% starting utilization and 4:1
export FROZEN_CORE_SIZE = 4596.48 1149.12
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/floorplan_post_macro.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.cfg
export ZONE_PACKAGE = $(RTL_DIR)/ldpc_pkg.sv
export CODE_PACKAGE

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_pins.tcl

# Signals on Metal2 to Metal5; Metal1 holds the rails and cell pins
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
export OR_SEED = 1

# Repair setup after the design rules. Sign-off extracts the slow corner
# with 12 % more capacitance than the flow's rules, so every repair keeps
# 15 % of the capacitance limits in hand.
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export CAP_MARGIN = 15

# Clock tree, routing and finishing
include $(FLOW_DIR)/route.mk
