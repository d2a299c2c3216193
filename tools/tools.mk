# Tool commands of the build

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
PICTURE_EXE ?= openroad

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

# Synthesis
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
# The constraints source the sign-off command's helper
SDC_READ_DIR ?= /opt/signoff
SYNTH_DONT_USE = $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' $(FLOW_CONFIG))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_DIR=$(RTL_DIR) RTL_DEFINES="$(RTL_DEFINES)" \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(abspath $(SDC_FILE)) SDC_READ_DIR=$(SDC_READ_DIR) \
	$(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout, on the stock flow scripts with the router in place of OpenROAD.
# The synthesized netlist is handed in as the flow's own synthesis result,
# and -o keeps make from rebuilding it.
PNR_WORK = $(abspath $(BUILD_DIR))/pnr
PNR_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/$(DESIGN)/base
PNR_REPORTS = $(PNR_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
PNR_LOGS = $(PNR_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
# Options of the router's own tree builder. The list replaces the flow's
# CTS_CLUSTER_SIZE, so the library's fanout limit of 8 is repeated here.
# -max_skew bounds the skew that the builder would otherwise spend on
# timing, -latency_as_skew builds the SRAM pins' early latency, and the
# trunks get their wide rule from the clock tree hook.
PNR_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none -latency_as_skew

PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(PNR_WORK) \
           FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
           NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
           DESIGN_SDC=$(abspath $(SDC_FILE)) RTL_DIR=$(abspath $(RTL_DIR)) \
           CODE_PACKAGE=$(abspath $(CODE_PACKAGE)) CTS_ARGS="$(PNR_CTS_ARGS)" \
           POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl) \
           ROUTED_RCX_RULES=$(abspath $(ROUTED_RCX_RULES)) \
           -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc \
           $(foreach script,macro_place pdn fastroute route_global,-o $(abspath flow/$(script).tcl))

# The layout stamp covers every script and setting, so the stock flow's own
# date checks on the scripts it names are turned off, and a changed input
# redoes the whole layout.
$(PNR_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/layout.sha256
	rm -rf $(PNR_WORK)
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS)
	cp $(SYNTH_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(PNR_RESULTS)/1_2_yosys.sdc

pnr-%: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) $*

# The repair of the routed design is a hook of the router's own
ROUTE_FILES += tools/route_repair.tcl

# Clear a stage's results, and those of the stages after it, when its hooks
# change
CLEARED_cts = 4_* 5_* 6_* route.guide
CLEARED_route = 5_* 6_* route.guide
CLEARED_final = 6_*
$(PNR_RESULTS)/cleared-%: $(STAMP_DIR)/%.sha256 $(PNR_RESULTS)/1_2_yosys.v
	cd $(PNR_RESULTS) && rm -f $(CLEARED_$*)
	cd $(PNR_LOGS) && rm -f $(CLEARED_$*)
	cd $(PNR_REPORTS) && rm -f $(CLEARED_$*)
	touch $@

# Insertion delay, skew and the trunk rule at the slow corner
CLOCK_DB ?= $(PNR_RESULTS)/4_cts.odb
check-clocks: $(CLOCK_DB)
	mkdir -p $(dir $(or $(CLOCK_REPORT),$(BUILD_DIR)/reports/clocks.rpt))
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CLOCK_DB=$(abspath $(CLOCK_DB)) \
	  FLOW_SDC_FILE=$(SDC_FILE) FLOW_DIR=flow REPORT=$(or $(CLOCK_REPORT),$(BUILD_DIR)/reports/clocks.rpt) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) scripts/clock_report.tcl

# Reports and picture of the placed design
PLACED_REPORTS = $(BUILD_DIR)/reports

$(PLACED_REPORTS)/placed.def: $(PNR_RESULTS)/3_place.odb $(STAMP_DIR)/reports.sha256
	mkdir -p $(PLACED_REPORTS)
	cd $(PNR_RESULTS) && WORK=$(abspath $(PLACED_REPORTS)) PROJECT_DIR=$(CURDIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) RESULTS_DIR=$(PNR_RESULTS) \
	  DESIGN_SDC=$(abspath $(SDC_FILE)) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(CURDIR)/flow/report_placed.tcl \
	  2>&1 | tee $(abspath $(PLACED_REPORTS))/report_placed.log; test $${PIPESTATUS[0]} -eq 0

doc/layout_placed.png: $(PLACED_REPORTS)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(abspath $@) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PICTURE_EXE) -gui -no_init -threads $(PNR_THREADS) flow/picture.tcl

# Picture of the routed design
.PHONY: picture-routed
picture-routed: doc/layout_routed.png
doc/layout_routed.png: $(BUILD_DIR)/final/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(abspath $@) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PICTURE_EXE) -gui -no_init -threads $(PNR_THREADS) flow/picture.tcl

CHECK_DEF ?= $(PLACED_REPORTS)/placed.def
check-floorplan: $(CHECK_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PLACED_DEF=$(abspath $(CHECK_DEF)) \
	  FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) PIN_ORDER_FILE=flow/pin_order.cfg \
	  SYNTH_CELLS=$(SYNTH_DIR)/cells.txt RTL_DIR=$(RTL_DIR) \
	  $(if $(FLOORPLAN_CHECKS),CHECKS="$(FLOORPLAN_CHECKS)") ROUTED=$(CHECK_ROUTED) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) scripts/check_floorplan.tcl

# Placed netlist, for the equivalence check
$(PLACED_REPORTS)/placed.v: $(PNR_RESULTS)/3_place.odb
	mkdir -p $(PLACED_REPORTS)
	PLACED_DB=$(PNR_RESULTS)/3_place.odb NETLIST=$(abspath $@) \
	  $(PNR_EXE) -exit -no_init -threads 1 scripts/placed_netlist.tcl

# Equivalence with the RTL. The synthesized netlist is proved against the
# RTL with the synthesis stages as hints, and the placed netlist against the
# synthesized one. The placed netlist straight against the RTL found no
# answer in 30 minutes, where the two steps take about a minute. Scan is held
# off and its outputs are left out on both sides. eqcheck works below the
# real build folder, since it refuses paths through the build link.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_RESETS ?=
EQUIV_ROOT ?= $(BUILD_DIR)/equiv
EQUIV_SETTINGS = DESIGN=$(DESIGN) EQUIV_ROOT=$(EQUIV_ROOT) \
  EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_CLOCKS="clk s_axi_aclk jtag_tck" \
  EQUIV_CONSTANTS="scan_en=0 scan_mode=0" EQUIV_REMOVED_PORTS=scan_out \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_RESETS="$(EQUIV_RESETS)" \
  RTL_DIR=$(RTL_DIR) RTL_FILES="$(RTL_FILES)"

.PHONY: equiv-synth equiv-placed
equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_SETTINGS) tools/equiv.sh synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages

equiv-placed: equiv-synth place
	$(MAKE) $(PLACED_REPORTS)/placed.v
	$(EQUIV_SETTINGS) tools/equiv.sh placed $(PLACED_REPORTS)/placed.v $(SYNTH_NETLIST)

# The routed netlist against the placed one, which the two proofs above
# tie to the RTL. The tree, hold buffers and resized cells are the changes.
# A release whose logic changed in metal sets the golden netlist and the
# proofs that tie it to the RTL.
EQUIV_ROUTED_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
EQUIV_ROUTED_GOLDEN ?= $(PLACED_REPORTS)/placed.v
EQUIV_ROUTED_PREREQUISITES ?= equiv-placed final-files
.PHONY: equiv-routed
equiv-routed:
	$(MAKE) --no-print-directory $(EQUIV_ROUTED_PREREQUISITES)
	$(EQUIV_SETTINGS) tools/equiv.sh routed $(EQUIV_ROUTED_NETLIST) $(EQUIV_ROUTED_GOLDEN)

# Same check by the tool's name
.PHONY: eqcheck check-supply
eqcheck: equiv

# Supply pins of every placed cell and macro
check-supply: $(CHECK_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PLACED_DEF=$(abspath $(CHECK_DEF)) \
	  $(PNR_EXE) -exit -no_init -threads 1 scripts/check_supply.tcl

# Tools that the checks call
CHECK_TOOLS = signoff $(SYNTH_EXE) $(PNR_EXE) eqcheck poppy verilator $(PICTURE_EXE) yosys
.PHONY: check-tools
check-tools:
	@missing=""; \
	for tool in $(CHECK_TOOLS); do \
	  if command -v $$tool >/dev/null; then echo "tools: $$tool is $$(command -v $$tool)"; \
	  else missing="$$missing $$tool"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "tools: FAIL, missing:$$missing"; exit 1; fi
