# LDPC decoder block

SHELL := /bin/bash

DESIGN = ldpc_dec
BUILD_DIR = build/$(DESIGN)
RTL_DIR ?= rtl
RTL_DEFINES ?=
SDC_FILE ?= constraints/ldpc_dec_flow.sdc
SDC_FILES = $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))
FLOW_CONFIG = flow/config.mk

# Packages first, then the modules. The code package is written by the
# model where the source tree lacks it.
CODE_PACKAGE = $(or $(wildcard $(RTL_DIR)/ldpc_code_pkg.sv),$(BUILD_DIR)/rtl/ldpc_code_pkg.sv)
RTL_PACKAGES = $(CODE_PACKAGE) $(RTL_DIR)/ldpc_pkg.sv
RTL_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard $(RTL_DIR)/*.sv))

SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

# Stage inputs. Layout scripts exclude the reports and the picture.
LAYOUT_FILES = $(filter-out flow/report_placed.tcl flow/picture.tcl,$(wildcard flow/*.tcl)) \
               $(FLOW_CONFIG) flow/pin_order.cfg $(RTL_PACKAGES)
REPORT_FILES = flow/report_placed.tcl flow/fastroute.tcl

.PHONY: all synth floorplan place flow check-floorplan picture clean FORCE
all: flow

# Content stamps. A stamp is rewritten, and its stage redone, only when the
# hash of its inputs changes, so a fresh checkout rebuilds nothing that
# was built from the same content.
STAMP_DIR = $(BUILD_DIR)/stamps
STAMP_INPUTS_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(FLOW_CONFIG)
STAMP_INPUTS_layout = $(SYNTH_NETLIST) $(SDC_FILES) $(LAYOUT_FILES)
STAMP_INPUTS_reports = $(REPORT_FILES)

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $* inputs changed"; fi

$(STAMP_DIR)/synth.sha256: $(CODE_PACKAGE)
$(STAMP_DIR)/layout.sha256: $(SYNTH_NETLIST)

FORCE:

$(BUILD_DIR)/rtl/ldpc_code_pkg.sv: model/ldpc_code.py
	mkdir -p $(@D)
	python3 -c 'import sys; sys.path.insert(0, "model"); import ldpc_code; \
	  ldpc_code.write_package(ldpc_code.Code().diffset, "$@")'

include tools/tools.mk

synth: $(SYNTH_NETLIST)

floorplan: pnr-floorplan

place: pnr-place

picture: doc/layout_placed.png

# Runs as far as the layout goes today: placement, its reports and checks
flow: place
	$(MAKE) $(PLACED_REPORTS)/placed.def
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD_DIR)
