# Release 1.2 ECO: spare cells on the routed database of release 1.1

ECO2_NAME = eco2
ECO2_BUILD = build/$(DESIGN)_$(ECO2_NAME)
ECO2_WORK = $(abspath $(ECO2_BUILD))/pnr
ECO2_RESULTS = $(ECO2_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO2_LOGS = $(ECO2_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO2_REPORTS = $(ECO2_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
ECO2_FINAL = $(ECO2_BUILD)/final
ECO2_MAKE = $(subst WORK_HOME=$(PNR_WORK),WORK_HOME=$(ECO2_WORK),$(subst $(PNR_RESULTS),$(ECO2_RESULTS),$(PNR_MAKE))) \
            DESIGN_SDC=$(abspath $(ECO_SDC)) ECO_DIR=$(abspath eco) PROJECT_DIR=$(CURDIR)

# Spare groups on the fill and decoupling cells of release 1.1, away from
# its Metal1 and Via1 wiring, so that no wire of release 1.1 moves
ECO2_PLAN = $(ECO2_BUILD)/plan/spares.txt
ECO2_PLAN_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                 $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
ECO2_PLAN_STAMP = $(ECO2_BUILD)/stamps/plan.sha256
$(ECO2_PLAN_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum eco2/plan_spares.py $(ECO_FINAL)/$(DESIGN).def > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: eco2 plan inputs changed"; fi

$(ECO2_PLAN): $(ECO2_PLAN_STAMP)
	mkdir -p $(@D)
	python3 eco2/plan_spares.py --def $(ECO_FINAL)/$(DESIGN).def --lef $(ECO2_PLAN_LEFS) --out $@ \
	  > $(@D)/plan.log 2>&1; status=$$?; grep -v "no room within" $(@D)/plan.log | tail -n 8; exit $$status

# The round, from the routed database of release 1.1 before its metal fill
ECO2_STAMP = $(ECO2_BUILD)/stamps/eco2.sha256
ECO2_FILES = eco2/eco2.mk eco2/eco2_round.tcl eco/eco_procs.tcl eco/ldpc_dec_eco1.sdc
ECO2_ROUND_DB = $(ECO2_BUILD)/round/round.odb
$(ECO2_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: eco2 inputs changed"; fi

$(ECO2_ROUND_DB): $(ECO_ROUND_DB) $(ECO2_PLAN) $(ECO2_STAMP) $(ECO_SDC) $(ECO_RCX_SLOW) $(ECO_RCX_FAST)
	rm -rf $(@D)
	mkdir -p $(@D) $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/
	rm -f $(ECO2_REPORTS)/eco_route_drc.rpt
	ECO_START_DB=$(abspath $(ECO_ROUND_DB)) ECO_END_DB=$(abspath $@) ECO_REPORT=$(abspath $(@:.odb=.rpt)) \
	  ECO2_PLAN=$(abspath $(ECO2_PLAN)) ECO_RCX_SLOW=$(abspath $(ECO_RCX_SLOW)) ECO_RCX_FAST=$(abspath $(ECO_RCX_FAST)) \
	  ECO_FILL_CELLS="sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1" \
	  $(ECO2_MAKE) run RUN_SCRIPT=$(abspath eco2/eco2_round.tcl) RUN_LOG_NAME_STEM=round

# Metal fill, the final database, its reports and the GDS, as in release 1.1
$(ECO2_FINAL)/$(DESIGN).def: $(ECO2_ROUND_DB) $(ECO_FINISH_STAMP)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_FINAL)
	cp $(ECO2_ROUND_DB) $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_ROUND_DB:.odb=.sdc) $(ECO2_RESULTS)/5_route.sdc
	cd $(ECO2_RESULTS) && rm -f 6_*
	$(ECO2_MAKE) USE_FILL=1 FILL_CONFIG=$(abspath $(ECO_FILL_CONFIG)) do-finish do-gds
	rm -f $(ECO2_FINAL)/$(DESIGN).gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/$(DESIGN).v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/$(DESIGN).sdc
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/$(DESIGN).def

$(ECO2_FINAL)/$(DESIGN).gds: $(ECO2_FINAL)/$(DESIGN).def $(ECO_METAL_FILL_STAMP)
	$(ECO_FILL_PYTHON) eco/metal_fill.py --gds $(ECO2_RESULTS)/6_final.gds --def $(ECO2_RESULTS)/6_final.def \
	  --top $(DESIGN) --out $(ECO2_RESULTS)/6_final_fill.gds --threads $(ECO_FILL_THREADS) \
	  > $(ECO2_LOGS)/6_metal_fill.log 2>&1; status=$$?; cat $(ECO2_LOGS)/6_metal_fill.log; exit $$status
	cp $(ECO2_RESULTS)/6_final_fill.gds $@

.PHONY: eco2 eco2-files check-eco2 picture-eco2
eco2:
	$(MAKE) --no-print-directory eco-route-files
	$(MAKE) --no-print-directory eco2-files

eco2-files: $(ECO2_FINAL)/$(DESIGN).def $(ECO2_FINAL)/$(DESIGN).gds

# Router violations of the round and negative slack of its final report
check-eco2: $(ECO2_FINAL)/$(DESIGN).def
	python3 scripts/check_routed.py --drc-report $(ECO2_REPORTS)/eco_route_drc.rpt \
	  --report $(ECO2_LOGS)/6_report.json --pending signoff/pending

# Picture of the routed layout with the spare groups marked
picture-eco2:
	test -f $(ECO2_FINAL)/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO2_FINAL)/$(DESIGN).def) IMAGE=$(abspath doc/layout_routed_eco2.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MARK_PATTERN=spare_g* \
	  $(PICTURE_EXE) -gui -no_init -threads $(PNR_THREADS) flow/picture.tcl
