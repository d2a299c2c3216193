# Release 1.1 ECO on the routed database of release 1.0

ECO ?=
ECO_NAME = eco1
ECO_BUILD = build/$(DESIGN)_$(ECO_NAME)
ECO_WORK = $(abspath $(ECO_BUILD))/pnr
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
ECO_FINAL = $(ECO_BUILD)/final
ECO_SDC = $(ECO_BUILD)/$(DESIGN)_eco.sdc

# The stock flow with the frozen settings, in the ECO's own work folder
ECO_MAKE = $(subst WORK_HOME=$(PNR_WORK),WORK_HOME=$(ECO_WORK),$(subst $(PNR_RESULTS),$(ECO_RESULTS),$(PNR_MAKE))) \
           DESIGN_SDC=$(abspath $(ECO_SDC)) ECO_DIR=$(abspath eco) PROJECT_DIR=$(CURDIR)

# Constraints of the ECO: the frozen flow's, with the release 1.1 slew limit
$(ECO_SDC): $(SDC_FILE) eco/ldpc_dec_eco1.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Look at a database of the ECO or of release 1.0
ECO_LOOK_DB ?= $(PNR_RESULTS)/6_final.odb
.PHONY: eco-look
eco-look: $(ECO_SDC)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	ECO_DB=$(ECO_LOOK_DB) $(ECO_MAKE) run RUN_SCRIPT=$(abspath $(ECO_LOOK_SCRIPT)) RUN_LOG_NAME_STEM=look

# Settings of the ECO rounds. The repair aims past the release 1.1 margins
# by what the router's own extraction read over sign-off's on release 1.0.
ECO_SETTINGS = ECO_DIR=$(abspath eco) ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl) \
  ECO_DESIGN_TCL=$(abspath tools/eco_design.tcl) \
  ECO_SETUP_MARGIN=0.32 ECO_HOLD_MARGIN=0.25 \
  ECO_SLEW_MARGIN=20 ECO_START_SLEW_MARGIN=20 \
  ECO_PIN_HOLD_MARGIN=0.18 ECO_HOLD_CELL=sg13g2_dlygate4sd1_1 \
  ECO_TREE_NETS=u_bist.halt ECO_INVERTER_CELL=sg13g2_inv_2 \
  ECO_FILL_CELLS="sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1"

# Extraction rules of the slow corner, which the routed repair of the flow
# builds, and of the fast corner, 0.88 times the kit's capacitance
ECO_RCX_SLOW = $(BUILD_DIR)/rcx/slow.rules
ECO_RCX_FAST = $(BUILD_DIR)/rcx/fast.rules
$(ECO_RCX_FAST): scripts/scale_rcx.py
	mkdir -p $(@D)
	python3 scripts/scale_rcx.py --factor 0.88 $(PLATFORM_DIR)/rcx_patterns.rules $@

# One round, from ECO_START_DB to ECO_END_DB
ECO_ROUND_SCRIPT ?= eco/eco_round.tcl
.PHONY: eco-round
eco-round: $(ECO_SDC) $(ECO_RCX_SLOW) $(ECO_RCX_FAST)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(dir $(ECO_END_DB))
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	rm -f $(ECO_REPORTS)/eco_route_drc.rpt
	$(ECO_SETTINGS) ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_END_DB=$(abspath $(ECO_END_DB)) \
	  ECO_REPORT=$(abspath $(ECO_END_DB:.odb=.rpt)) \
	  ECO_RCX_SLOW=$(abspath $(ECO_RCX_SLOW)) ECO_RCX_FAST=$(abspath $(ECO_RCX_FAST)) \
	  ECO_SPEF_SLOW=$(abspath $(ECO_START_SPEF)/slow_1p08V_125C.spef) \
	  ECO_SPEF_FAST=$(abspath $(ECO_START_SPEF)/fast_1p32V_m40C.spef) \
	  $(ECO_MAKE) run RUN_SCRIPT=$(abspath $(ECO_ROUND_SCRIPT)) RUN_LOG_NAME_STEM=$(notdir $(ECO_END_DB:.odb=))

# Metal fill, the final database, its reports and the GDS, by the stock
# flow's finishing steps on the routed database of the ECO. The flow fills
# Metal1, Metal5 and the top metals (eco/fill.json). Metal2 to Metal4, where
# the flow's grid of fill shapes left the kit's global density of 35% unmet,
# are filled in the GDS's top cell by eco/metal_fill.py: the free area at
# 0.45 um from the metal (MFil.c, 0.42 um), cut by gaps of 0.6 um (MFil.b)
# into pieces of at most 5 um a side (MFil.a2) and at least 2 um wide
# (MFil.a1), in four passes of shifted grids. The script holds its pieces
# to those four rules before it writes them.
ECO_FILL_CONFIG ?= eco/fill.json
ECO_FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_FILL_THREADS ?= 4
.PHONY: eco-finish
eco-finish:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_FINAL)
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	cp $(ECO_FINISH_DB) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_FINISH_DB:.odb=.sdc) $(ECO_RESULTS)/5_route.sdc
	cd $(ECO_RESULTS) && rm -f 6_*
	$(ECO_MAKE) USE_FILL=1 FILL_CONFIG=$(abspath $(ECO_FILL_CONFIG)) do-finish do-gds
	rm -f $(ECO_FINAL)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/$(DESIGN).sdc
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(DESIGN).def

# Metal2 to Metal4 fill of the GDS, after the flow's finishing steps
.PHONY: eco-metal-fill
eco-metal-fill:
	$(ECO_FILL_PYTHON) eco/metal_fill.py --gds $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def \
	  --top $(DESIGN) --out $(ECO_RESULTS)/6_final_fill.gds --threads $(ECO_FILL_THREADS) \
	  > $(ECO_LOGS)/6_metal_fill.log 2>&1; status=$$?; cat $(ECO_LOGS)/6_metal_fill.log; exit $$status
	cp $(ECO_RESULTS)/6_final_fill.gds $(ECO_FINAL)/$(DESIGN).gds

# Late and early ends under the release 1.1 margins, on sign-off's
# parasitics of ECO_LIST_DB, for one mode
ECO_LIST_MODE ?= func
.PHONY: eco-lists
eco-lists:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(dir $(ECO_LIST_OUT))
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	ECO_LIST_DB=$(abspath $(ECO_LIST_DB)) ECO_LIST_OUT=$(abspath $(ECO_LIST_OUT)) \
	  ECO_LIST_SDC="constraints/$(DESIGN)_$(ECO_LIST_MODE).sdc eco/ldpc_dec_eco1.sdc" \
	  ECO_LIST_SETUP=0.20 ECO_LIST_HOLD=0.10 \
	  ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	  $(ECO_MAKE) run RUN_SCRIPT=$(abspath eco/eco_lists.tcl) RUN_LOG_NAME_STEM=lists_$(ECO_LIST_MODE)

# The ECO from the frozen release 1.0 database. A stamp of the ECO's own
# files redoes the round when their content changes; a new 1.0 database
# redoes it by date.
ECO_STAMP = $(ECO_BUILD)/stamps/eco.sha256
ECO_FILES = eco/eco.mk eco/eco_round.tcl eco/eco_procs.tcl eco/ldpc_dec_eco1.sdc \
            tools/eco_repair.tcl tools/eco_design.tcl
ECO_ROUND_DB = $(ECO_BUILD)/round/round.odb

$(ECO_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: eco inputs changed"; fi

# Sign-off's extraction of release 1.0, where the ECO starts. It follows
# the flow's database, since final-files copies the DEF on every call.
ECO_START_SPEF = $(ECO_BUILD)/start/parasitics
ECO_START_JOBS ?= 4
$(ECO_START_SPEF)/slow_1p08V_125C.spef: $(PNR_RESULTS)/6_final.odb
	signoff run signoff/$(DESIGN).toml --only parasitics --out $(ECO_BUILD)/start -j $(ECO_START_JOBS)

$(ECO_ROUND_DB): $(PNR_RESULTS)/6_final.odb $(ECO_STAMP) $(ECO_START_SPEF)/slow_1p08V_125C.spef
	rm -rf $(@D)
	$(MAKE) --no-print-directory eco-round ECO_START_DB=$< ECO_END_DB=$@

ECO_FINISH_STAMP = $(ECO_BUILD)/stamps/finish.sha256
$(ECO_FINISH_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum eco/fill.json > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: eco fill changed"; fi

$(ECO_FINAL)/$(DESIGN).def: $(ECO_ROUND_DB) $(ECO_FINISH_STAMP)
	$(MAKE) --no-print-directory eco-finish ECO_FINISH_DB=$<

ECO_METAL_FILL_STAMP = $(ECO_BUILD)/stamps/metal_fill.sha256
$(ECO_METAL_FILL_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum eco/metal_fill.py > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: eco metal fill changed"; fi

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def $(ECO_METAL_FILL_STAMP)
	$(MAKE) --no-print-directory eco-metal-fill

.PHONY: eco eco-files eco-route-files
eco:
	$(MAKE) --no-print-directory final-files
	$(MAKE) --no-print-directory eco-files

eco-files: $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).gds

# The ECO up to its final report, without the GDS's metal fill
eco-route-files:
	$(MAKE) --no-print-directory final-files
	$(MAKE) --no-print-directory $(ECO_FINAL)/$(DESIGN).def

# Router violations of the ECO's last route, and negative slack of its final
# report that signoff/pending doesn't list. It needs no metal fill, so CI
# leaves that step out.
.PHONY: check-eco
check-eco: eco-route-files
	python3 scripts/check_routed.py --drc-report $(ECO_REPORTS)/eco_route_drc.rpt \
	  --report $(ECO_LOGS)/6_report.json --pending signoff/pending

# Picture of the ECO's routed layout, after make eco
.PHONY: picture-eco
picture-eco:
	test -f $(ECO_FINAL)/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO_FINAL)/$(DESIGN).def) IMAGE=$(abspath doc/layout_routed_eco1.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PICTURE_EXE) -gui -no_init -threads $(PNR_THREADS) flow/picture.tcl

# The fill script on a small layout of its own: it must pass with the
# settings of the ECO, and fail when the gap between pieces is taken away
# (the pieces then join beyond 5 um and touch each other)
METAL_FILL_SELFTEST_DIR = build/metal_fill_selftest
.PHONY: metal-fill-selftest
metal-fill-selftest:
	@rm -rf $(METAL_FILL_SELFTEST_DIR) && mkdir -p $(METAL_FILL_SELFTEST_DIR)
	@$(ECO_FILL_PYTHON) tests/cases/metal_fill/make_case.py $(METAL_FILL_SELFTEST_DIR)/case.gds \
	  $(METAL_FILL_SELFTEST_DIR)/case.def
	@if $(ECO_FILL_PYTHON) eco/metal_fill.py --gds $(METAL_FILL_SELFTEST_DIR)/case.gds \
	    --def $(METAL_FILL_SELFTEST_DIR)/case.def --top fill_case --out $(METAL_FILL_SELFTEST_DIR)/good.gds \
	    > $(METAL_FILL_SELFTEST_DIR)/good.log 2>&1; then \
	  echo "metal-fill-selftest: good case passes: $$(grep -c '^fill: Metal' $(METAL_FILL_SELFTEST_DIR)/good.log) layers filled"; \
	else echo "metal-fill-selftest: FAIL good case, see $(METAL_FILL_SELFTEST_DIR)/good.log"; exit 1; fi
	@if $(ECO_FILL_PYTHON) eco/metal_fill.py --gds $(METAL_FILL_SELFTEST_DIR)/case.gds \
	    --def $(METAL_FILL_SELFTEST_DIR)/case.def --top fill_case --out $(METAL_FILL_SELFTEST_DIR)/bad.gds --gap 0 \
	    > $(METAL_FILL_SELFTEST_DIR)/bad.log 2>&1; then \
	  echo "metal-fill-selftest: FAIL the case without gaps passes"; exit 1; \
	elif grep -q "^fill: FAIL Metal2: .*pieces over 5.0 um" $(METAL_FILL_SELFTEST_DIR)/bad.log; then \
	  echo "metal-fill-selftest: case without gaps fails as expected: $$(grep -m1 '^fill: FAIL Metal2' $(METAL_FILL_SELFTEST_DIR)/bad.log)"; \
	else echo "metal-fill-selftest: FAIL the case without gaps fails without the expected line"; exit 1; fi
	@echo "metal-fill-selftest: PASS"
