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

# Stage inputs. Layout scripts exclude the reports and the picture, and the
# stages after placement have stamps of their own.
CTS_FILES = flow/route.mk flow/corner_rc.tcl $(wildcard flow/clock_*.tcl)
ROUTE_FILES = $(wildcard flow/route_*.tcl) scripts/scale_rcx.py
FINAL_FILES = $(wildcard flow/final_*.tcl)
LAYOUT_FILES = $(filter-out flow/report_placed.tcl flow/picture.tcl $(CTS_FILES) $(ROUTE_FILES) $(FINAL_FILES), \
                 $(wildcard flow/*.tcl)) \
               $(FLOW_CONFIG) flow/pin_order.cfg $(RTL_PACKAGES)
REPORT_FILES = flow/report_placed.tcl flow/fastroute.tcl

.PHONY: all synth floorplan place flow check-floorplan picture clean FORCE \
        equiv equiv-synth equiv-placed placed-reports early check-placed-slack ci \
        cts route final gds final-files check-clocks check-routed bench-pairs
all: flow

# Content stamps. A stamp is rewritten, and its stage redone, only when the
# hash of its inputs changes, so a fresh checkout rebuilds nothing that
# was built from the same content.
STAMP_DIR = $(BUILD_DIR)/stamps
STAMP_INPUTS_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(FLOW_CONFIG)
STAMP_INPUTS_layout = $(SYNTH_NETLIST) $(SDC_FILES) $(LAYOUT_FILES)
STAMP_INPUTS_reports = $(REPORT_FILES)
STAMP_INPUTS_cts = $(CTS_FILES)
STAMP_INPUTS_route = $(ROUTE_FILES)
STAMP_INPUTS_final = $(FINAL_FILES)

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(or $(STAMP_INPUTS_$*),/dev/null) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $* inputs changed"; fi

$(STAMP_DIR)/synth.sha256: $(CODE_PACKAGE)
$(STAMP_DIR)/layout.sha256: $(SYNTH_NETLIST)

FORCE:

.SECONDARY: $(STAMP_DIR)/cts.sha256 $(STAMP_DIR)/route.sha256 $(STAMP_DIR)/final.sha256

$(BUILD_DIR)/rtl/ldpc_code_pkg.sv: model/ldpc_code.py
	mkdir -p $(@D)
	python3 -c 'import sys; sys.path.insert(0, "model"); import ldpc_code; \
	  ldpc_code.write_package(ldpc_code.Code().diffset, "$@")'

include tools/tools.mk
include tools/sim.mk
include tools/sim_bist.mk
include tools/checks.mk
include scripts/em.mk
include scripts/pin_table.mk
include eco/eco.mk
include eco2/eco2.mk
include eco3/eco3.mk
include eco4/eco4.mk
include scripts/spares.mk
# The release switch sets the hand-off's inputs before its rules are read
include scripts/eco_switch.mk
include scripts/handoff.mk

synth: $(SYNTH_NETLIST)

floorplan: pnr-floorplan

place: pnr-place

# Clock tree, routing, fill and the final database with its GDS. Each stage
# is redone from the first whose hooks changed.
cts: pnr-place $(PNR_RESULTS)/cleared-cts
	$(PNR_MAKE) cts

# Extraction rules with the slow corner's capacitance, which sign-off takes
# as 1.12 times the kit's nominal rules. The routed repair extracts with them.
ROUTED_RCX_RULES = $(BUILD_DIR)/rcx/slow.rules
$(ROUTED_RCX_RULES): scripts/scale_rcx.py
	mkdir -p $(@D)
	python3 scripts/scale_rcx.py --factor 1.12 $(PLATFORM_DIR)/rcx_patterns.rules $@

route: cts $(PNR_RESULTS)/cleared-route $(ROUTED_RCX_RULES)
	$(PNR_MAKE) route


final: route $(PNR_RESULTS)/cleared-final
	$(PNR_MAKE) finish

gds: final

# Final DEF, GDS and netlist where the sign-off configuration reads them
FINAL_DIR = $(BUILD_DIR)/final
final-files: final
	mkdir -p $(FINAL_DIR)
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	cp $(PNR_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(PNR_RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN).sdc

picture: doc/layout_placed.png

# Runs as far as the layout goes today: placement, its reports and checks
flow: place
	$(MAKE) $(PLACED_REPORTS)/placed.def
	$(MAKE) check-floorplan

placed-reports: place
	$(MAKE) $(PLACED_REPORTS)/placed.def

# Equivalence of the synthesized and the placed netlist with the RTL
equiv: equiv-synth equiv-placed

# Constraints and taps of the placed design, scan ports included
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
early: placed-reports
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_REPORTS)/placed.def --out build/signoff/early

# Negative placed setup slack fails unless signoff/pending lists its figure
check-placed-slack: placed-reports
	python3 scripts/check_placed_slack.py --report $(PLACED_REPORTS)/placed_slack.rpt \
	  --pending signoff/pending --key placed_setup

# Router violations, and negative routed slack that signoff/pending doesn't list
check-routed: final-files
	python3 scripts/check_routed.py --route $(PNR_LOGS)/5_2_route.json \
	  --report $(PNR_LOGS)/6_report.json --pending signoff/pending

# Bench runs with the RTL at other values of PAIRS (design review R1, R2, R3)
bench-pairs:
	scripts/bench_pairs.sh

# Continuous integration: every check, in order, with times
ci:
	scripts/ci.sh

# Sign-off: layout to GDS, the whole sign-off run on it, then the project's
# own checks on the same layout. SIGNOFF_FLAGS=--release applies the
# release bars, and ECO=eco1, ECO=eco2, ECO=eco3 or ECO=eco4 signs off the
# release 1.1, 1.2, 1.3 or 1.4 ECO.
.PHONY: signoff
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh

clean:
	rm -rf $(BUILD_DIR)
