# Release 1.3 ECO: power recovery on the routed database of release 1.2

ECO3_NAME = eco3
ECO3_BUILD = build/$(DESIGN)_$(ECO3_NAME)
ECO3_WORK = $(abspath $(ECO3_BUILD))/pnr
ECO3_RESULTS = $(ECO3_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO3_LOGS = $(ECO3_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO3_REPORTS = $(ECO3_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
ECO3_FINAL = $(ECO3_BUILD)/final
ECO3_MAKE = $(subst WORK_HOME=$(PNR_WORK),WORK_HOME=$(ECO3_WORK),$(subst $(PNR_RESULTS),$(ECO3_RESULTS),$(PNR_MAKE))) \
            DESIGN_SDC=$(abspath $(ECO_SDC)) ECO_DIR=$(abspath eco) PROJECT_DIR=$(CURDIR)

# Sign-off's extraction of release 1.2, on which the round times its start
ECO3_START = $(ECO3_BUILD)/start
ECO3_START_SPEF = $(ECO3_START)/parasitics
ECO3_START_JOBS ?= 4
$(ECO3_START_SPEF)/slow_1p08V_125C.spef: $(ECO2_FINAL)/$(DESIGN).def
	signoff run signoff/$(DESIGN)_eco2.toml --only parasitics --out $(ECO3_START) -j $(ECO3_START_JOBS)

# The rounds, from the routed database of release 1.2 before its metal
# fill, each on the one before it. The margins are the release goals of
# 0.20 ns setup and 0.10 ns hold plus what the router's extraction read
# over sign-off's on release 1.2 (0.031 and 0.037 ns) and some room, and
# the slew limit less 20%, as in release 1.1. Each round has a stamp of its
# own files and settings.
ECO3_ROUNDS = hold clock
ECO3_ROUND_DB = $(ECO3_BUILD)/round/$(lastword $(ECO3_ROUNDS)).odb
ECO3_COMMON = eco3/eco3_round.tcl eco3/eco3_procs.tcl eco/eco_procs.tcl eco/ldpc_dec_eco1.sdc
ECO3_MARGINS = ECO3_SETUP_MARGIN=0.25 ECO3_HOLD_MARGIN=0.15 ECO3_SLEW_LIMIT=0.80 \
  ECO_FILL_CELLS="sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1"
ECO3_SETTINGS_hold = $(ECO3_MARGINS)
ECO3_SETTINGS_size = $(ECO3_MARGINS) ECO3_SIZE_SLACK=0.45 ECO3_SIZE_SLEW_SHARE=0.45
ECO3_SETTINGS_clock = $(ECO3_MARGINS) ECO3_CLOCK_SLEW=0.30

# Start of each round, and the extraction it is timed on
ECO3_START_DB_hold = $(ECO2_ROUND_DB)
ECO3_START_SLOW_hold = $(ECO3_START_SPEF)/slow_1p08V_125C.spef
ECO3_START_FAST_hold = $(ECO3_START_SPEF)/fast_1p32V_m40C.spef
ECO3_START_DB_size = $(ECO3_BUILD)/round/hold.odb
ECO3_START_SLOW_size = $(ECO3_BUILD)/round/hold.end.slow.spef
ECO3_START_FAST_size = $(ECO3_BUILD)/round/hold.end.fast.spef
ECO3_START_DB_clock = $(ECO3_BUILD)/round/hold.odb
ECO3_START_SLOW_clock = $(ECO3_BUILD)/round/hold.end.slow.spef
ECO3_START_FAST_clock = $(ECO3_BUILD)/round/hold.end.fast.spef

$(ECO3_BUILD)/stamps/round_%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO3_COMMON) eco3/round_$*.tcl; echo '$(ECO3_SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: eco3 round $* inputs changed"; fi

.SECONDARY: $(foreach round,$(ECO3_ROUNDS),$(ECO3_BUILD)/stamps/round_$(round).sha256 $(ECO3_BUILD)/round/$(round).odb)
$(ECO3_BUILD)/round/hold.odb: $(ECO2_ROUND_DB) $(ECO3_START_SPEF)/slow_1p08V_125C.spef
$(ECO3_BUILD)/round/size.odb: $(ECO3_BUILD)/round/hold.odb
$(ECO3_BUILD)/round/clock.odb: $(ECO3_BUILD)/round/hold.odb
$(ECO3_BUILD)/round/%.odb: $(ECO3_BUILD)/stamps/round_%.sha256 $(ECO_SDC) $(ECO_RCX_SLOW) $(ECO_RCX_FAST)
	rm -f $(@D)/$*.*
	mkdir -p $(@D) $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS)
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(ECO3_RESULTS)/
	rm -f $(ECO3_REPORTS)/eco_route_drc.rpt
	$(ECO3_SETTINGS_$*) ECO3_ROUND=$* ECO_START_DB=$(abspath $(ECO3_START_DB_$*)) ECO_END_DB=$(abspath $@) \
	  ECO_REPORT=$(abspath $(@:.odb=.rpt)) ECO3_DIR=$(abspath eco3) \
	  ECO_RCX_SLOW=$(abspath $(ECO_RCX_SLOW)) ECO_RCX_FAST=$(abspath $(ECO_RCX_FAST)) \
	  ECO_SPEF_SLOW=$(abspath $(ECO3_START_SLOW_$*)) ECO_SPEF_FAST=$(abspath $(ECO3_START_FAST_$*)) \
	  $(ECO3_MAKE) run RUN_SCRIPT=$(abspath eco3/eco3_round.tcl) RUN_LOG_NAME_STEM=round_$*

# Metal fill, the final database, its reports and the GDS, as in release 1.2
$(ECO3_FINAL)/$(DESIGN).def: $(ECO3_ROUND_DB) $(ECO_FINISH_STAMP)
	mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS) $(ECO3_FINAL)
	cp $(ECO3_ROUND_DB) $(ECO3_RESULTS)/5_route.odb
	cp $(ECO3_ROUND_DB:.odb=.sdc) $(ECO3_RESULTS)/5_route.sdc
	cd $(ECO3_RESULTS) && rm -f 6_*
	$(ECO3_MAKE) USE_FILL=1 FILL_CONFIG=$(abspath $(ECO_FILL_CONFIG)) do-finish do-gds
	rm -f $(ECO3_FINAL)/$(DESIGN).gds
	cp $(ECO3_RESULTS)/6_final.v $(ECO3_FINAL)/$(DESIGN).v
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO3_FINAL)/$(DESIGN).sdc
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_FINAL)/$(DESIGN).def

$(ECO3_FINAL)/$(DESIGN).gds: $(ECO3_FINAL)/$(DESIGN).def $(ECO_METAL_FILL_STAMP)
	$(ECO_FILL_PYTHON) eco/metal_fill.py --gds $(ECO3_RESULTS)/6_final.gds --def $(ECO3_RESULTS)/6_final.def \
	  --top $(DESIGN) --out $(ECO3_RESULTS)/6_final_fill.gds --threads $(ECO_FILL_THREADS) \
	  > $(ECO3_LOGS)/6_metal_fill.log 2>&1; status=$$?; cat $(ECO3_LOGS)/6_metal_fill.log; exit $$status
	cp $(ECO3_RESULTS)/6_final_fill.gds $@

.PHONY: eco3 eco3-files check-eco3 picture-eco3 power-split power-table power-round power-table-selftest cell-changes
eco3:
	$(MAKE) --no-print-directory eco2
	$(MAKE) --no-print-directory eco3-files

eco3-files: $(ECO3_FINAL)/$(DESIGN).def $(ECO3_FINAL)/$(DESIGN).gds

# Router violations of the round and negative slack of its final report
check-eco3: $(ECO3_FINAL)/$(DESIGN).def
	python3 scripts/check_routed.py --drc-report $(ECO3_REPORTS)/eco_route_drc.rpt \
	  --report $(ECO3_LOGS)/6_report.json --pending signoff/pending

# Cells that ECO 3 removed, added and resized, from the routed DEFs of
# releases 1.2 and 1.3
cell-changes: $(ECO3_FINAL)/$(DESIGN).def
	mkdir -p build/power
	python3 scripts/cell_changes.py --before $(ECO2_FINAL)/$(DESIGN).def --after $(ECO3_FINAL)/$(DESIGN).def \
	  --out build/power/cell_changes_eco3.rst

# Picture of the routed layout
picture-eco3:
	test -f $(ECO3_FINAL)/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO3_FINAL)/$(DESIGN).def) IMAGE=$(abspath doc/layout_routed_eco3.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PICTURE_EXE) -gui -no_init -threads $(PNR_THREADS) flow/picture.tcl

# Power of a sign-off power run by class and unit. The run's own database,
# parasitics and pin activities are timed once more with the registers'
# data pins silenced, which gives their clock pins' share.
POWER_RUN ?= build/signoff/em_ir_$(or $(ECO),eco2)
POWER_TABLE ?= build/power/$(notdir $(POWER_RUN)).rst
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
power-split:
	test -s $(POWER_RUN)/power/instances.tsv
	POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(POWER_RUN)/layout/final.odb \
	  POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef POWER_PORTS_SDC=$(POWER_RUN)/power/ports.sdc \
	  POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_TABLE=$(POWER_RUN)/power/split.tsv \
	  $(PICTURE_EXE) -no_splash -no_init -threads 1 -exit eco3/power_split.tcl

power-table: power-split
	mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_table.py --instances $(POWER_RUN)/power/split.tsv --check $(POWER_RUN)/power/instances.tsv \
	  --def $(POWER_RUN)/layout/final.def --start-def $(BUILD_DIR)/final/$(DESIGN).def \
	  $(if $(filter eco3,$(ECO)),--eco2-def $(ECO2_FINAL)/$(DESIGN).def) \
	  $(if $(POWER_CANDIDATES),--candidates $(POWER_CANDIDATES)) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --title "$(POWER_RUN)" --out $(POWER_TABLE)

# Power estimate of a round's database on the workload of release 1.2, with
# the router's typical extraction
POWER_ROUND ?= size
POWER_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
power-round:
	POWER_LIBS="$(POWER_LIBS)" POWER_LEFS="$(POWER_LEFS)" POWER_DEF=$(ECO3_BUILD)/round/$(POWER_ROUND).def \
	  POWER_SPEF=$(ECO3_BUILD)/round/$(POWER_ROUND).end.typ.spef \
	  POWER_PORTS_SDC=build/signoff/em_ir_eco2/power/ports.sdc POWER_ACTIVITY=build/signoff/em_ir_eco2/activity/activity.tcl \
	  POWER_TABLE=$(ECO3_BUILD)/round/$(POWER_ROUND).power.tsv \
	  $(PICTURE_EXE) -no_splash -no_init -threads 1 -exit eco3/power_split.tcl

# The table on a small layout of its own: it must give the total of its
# sign-off file, and fail where that file has another total or misses a cell
POWER_CASE_DIR = tests/cases
power-table-selftest:
	@failed=0; good=$(POWER_CASE_DIR)/power_table_good; mkdir -p build/power_selftest; \
	for source in $$good $(filter-out $(POWER_CASE_DIR)/power_table_good,$(wildcard $(POWER_CASE_DIR)/power_table_*)); do \
	  name=$$(basename $$source); \
	  python3 scripts/power_table.py --instances $$good/split.tsv --check $$source/instances.tsv --def $$good/block.def \
	    --liberty $$good/cells.lib --out build/power_selftest/$$name.rst > build/power_selftest/$$name.log 2>&1; status=$$?; \
	  if [ $$name = power_table_good ]; then \
	    if [ $$status -eq 0 ] && grep -q "^registers, internal power of the clock pins  2 " build/power_selftest/$$name.rst; \
	    then echo "power-table-selftest: $$name passes"; \
	    else echo "power-table-selftest: FAIL $$name, see build/power_selftest/$$name.log"; failed=1; fi; \
	  elif [ $$status -ne 0 ] && grep -F -q -f $$source/expect build/power_selftest/$$name.log; then \
	    echo "power-table-selftest: $$name fails as expected: $$(grep FAIL build/power_selftest/$$name.log)"; \
	  else echo "power-table-selftest: FAIL $$name does not fail as expected"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "power-table-selftest: FAIL"; exit 1; fi; echo "power-table-selftest: PASS"
