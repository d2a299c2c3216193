# Check settings and self-tests on faulty layouts

ROUTED_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def

# Both groups run on the placed and the routed design. A routed design's
# signal wires are checked against the signal layers too.
FLOORPLAN_CHECKS ?= floorplan chains
CHECK_ROUTED ?= $(if $(filter $(abspath $(ROUTED_DEF)),$(abspath $(CHECK_DEF))),1,0)
CLOCK_REPORT ?= $(BUILD_DIR)/reports/clocks.rpt

# Faulty copies of the routed design
SELFTEST_DIR = $(BUILD_DIR)/selftest
$(SELFTEST_DIR)/%.def: scripts/bad_def.tcl $(ROUTED_DEF)
	mkdir -p $(@D)
	GOOD_DEF=$(abspath $(ROUTED_DEF)) BAD_DEF=$(abspath $@) FAULT=$* \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) scripts/bad_def.tcl \
	  2>&1 | tee $(SELFTEST_DIR)/$*.log; test $${PIPESTATUS[0]} -eq 0

# Each check must fail on its faulty layout, on the verdicts named
SELFTEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
.PHONY: check-floorplan-selftest check-clocks-selftest
check-floorplan-selftest: $(SELFTEST_DIR)/lockup.def $(SELFTEST_DIR)/sync_end.def $(SELFTEST_DIR)/outline.def
	scripts/expect_failure.sh $(SELFTEST_DIR)/floorplan_outline.log "check: FAIL " \
	  "macros" "macro keep-outs" "pin sides" "routed layers" -- \
	  $(SELFTEST_MAKE) check-floorplan CHECK_DEF=$(SELFTEST_DIR)/outline.def FLOORPLAN_CHECKS=floorplan CHECK_ROUTED=1
	scripts/expect_failure.sh $(SELFTEST_DIR)/floorplan_lockup.log "check: FAIL " \
	  "lockup latches" -- \
	  $(SELFTEST_MAKE) check-floorplan CHECK_DEF=$(SELFTEST_DIR)/lockup.def FLOORPLAN_CHECKS=chains
	scripts/expect_failure.sh $(SELFTEST_DIR)/floorplan_sync_end.log "check: FAIL " \
	  "chain ends" -- \
	  $(SELFTEST_MAKE) check-floorplan CHECK_DEF=$(SELFTEST_DIR)/sync_end.def FLOORPLAN_CHECKS=chains

check-clocks-selftest: $(SELFTEST_DIR)/trunk.def
	scripts/expect_failure.sh $(SELFTEST_DIR)/clocks_trunk.log "clocks: FAIL " \
	  "clk insertion delay" "s_axi_aclk mean" -- \
	  $(SELFTEST_MAKE) check-clocks CLOCK_DB=$(SELFTEST_DIR)/trunk.def \
	  CLOCK_REPORT=$(SELFTEST_DIR)/clocks_trunk.rpt
