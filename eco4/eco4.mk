# Release 1.4 ECO: the BIST request and BIST status mends in metal, on the
# spare cells of the routed database of release 1.3

ECO4_NAME = eco4
ECO4_BUILD = build/$(DESIGN)_$(ECO4_NAME)
ECO4_WORK = $(abspath $(ECO4_BUILD))/pnr
ECO4_RESULTS = $(ECO4_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO4_LOGS = $(ECO4_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO4_REPORTS = $(ECO4_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
ECO4_FINAL = $(ECO4_BUILD)/final

# Release 1.3 is built from the RTL, constraints and scripts of its own
# commit, the last commit before the RTL of release 1.4, in a worktree of
# this repository under the build folder, with a build folder of its own.
# It needs the repository's history, which a clone has.
ECO4_BASE_COMMIT = 502ec98063da659561ca518d3406167e53ed7f65
ECO4_BASE = build/release-1.3
ECO4_BASE_BUILD = $(ECO4_BASE)/build
ECO4_BASE_RESULTS = $(abspath $(ECO4_BASE_BUILD))/$(DESIGN)/pnr/results/ihp-sg13g2/$(DESIGN)/base
ECO4_BASE_ROUND = $(ECO4_BASE_BUILD)/$(DESIGN)_eco3/round/clock
ECO4_BASE_FINAL = $(ECO4_BASE_BUILD)/$(DESIGN)_eco3/final
ECO4_BASE_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u ECO -u SIGNOFF_FLAGS

ECO4_MAKE = $(subst WORK_HOME=$(PNR_WORK),WORK_HOME=$(ECO4_WORK),$(subst $(PNR_RESULTS),$(ECO4_RESULTS),$(PNR_MAKE))) \
            DESIGN_SDC=$(abspath $(ECO_SDC)) ECO_DIR=$(abspath eco) PROJECT_DIR=$(CURDIR)

.PHONY: eco4 eco4-base eco4-files check-eco4 picture-eco4
eco4-base:
	git worktree prune
	test -e $(ECO4_BASE)/.git || git worktree add --detach $(ECO4_BASE) $(ECO4_BASE_COMMIT)
	test "$$(git -C $(ECO4_BASE) rev-parse HEAD)" = $(ECO4_BASE_COMMIT)
	test -z "$$(git -C $(ECO4_BASE) status --porcelain --untracked-files=no)"
	cd $(ECO4_BASE) && $(ECO4_BASE_ENV) $(MAKE) --no-print-directory eco3

# The round, from the routed database of release 1.3 before its metal fill,
# timed on the router's extraction of its last round. A stamp of its own
# files and of the base commit redoes it when their content changes.
ECO4_STAMP = $(ECO4_BUILD)/stamps/eco4.sha256
ECO4_FILES = eco4/eco4.mk eco4/eco4_round.tcl eco4/eco4_procs.tcl eco4/cover_groups.py scripts/check_spares.py \
  eco/eco_procs.tcl eco/ldpc_dec_eco1.sdc
ECO4_ROUND_DB = $(ECO4_BUILD)/round/spares.odb
$(ECO4_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO4_FILES) $(SDC_FILES); echo $(ECO4_BASE_COMMIT); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: eco4 inputs changed"; fi

# Logic cells of release 1.3 that few complete spare groups reach, so that
# the round takes only groups whose loss leaves every logic cell within
# 200 um of another complete group, as the spare check holds
ECO4_COVER = $(ECO4_BUILD)/round/cover.txt
ECO4_COVER_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                  $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

.SECONDARY: $(ECO4_STAMP) $(ECO4_ROUND_DB)
$(ECO4_ROUND_DB): $(ECO4_BASE_ROUND).odb $(ECO4_STAMP) $(ECO_SDC) $(ECO_RCX_SLOW) $(ECO_RCX_FAST)
	rm -rf $(@D)
	mkdir -p $(@D) $(ECO4_RESULTS) $(ECO4_LOGS) $(ECO4_REPORTS)
	cp $(ECO4_BASE_RESULTS)/1_2_yosys.v $(ECO4_BASE_RESULTS)/1_2_yosys.sdc $(ECO4_RESULTS)/
	rm -f $(ECO4_REPORTS)/eco_route_drc.rpt
	python3 eco4/cover_groups.py --def $(ECO4_BASE_ROUND).def --lef $(ECO4_COVER_LEFS) --out $(ECO4_COVER)
	ECO4_COVER=$(abspath $(ECO4_COVER)) ECO4_GROUP_REACH=200 ECO_START_DB=$(abspath $<) ECO_END_DB=$(abspath $@) ECO_REPORT=$(abspath $(@:.odb=.rpt)) \
	  ECO4_DIR=$(abspath eco4) ECO_RCX_SLOW=$(abspath $(ECO_RCX_SLOW)) ECO_RCX_FAST=$(abspath $(ECO_RCX_FAST)) \
	  ECO_SPEF_SLOW=$(abspath $(ECO4_BASE_ROUND)).end.slow.spef \
	  ECO_SPEF_FAST=$(abspath $(ECO4_BASE_ROUND)).end.fast.spef \
	  $(ECO4_MAKE) run RUN_SCRIPT=$(abspath eco4/eco4_round.tcl) RUN_LOG_NAME_STEM=round

# Metal fill, the final database, its reports and the GDS, as in release 1.3
$(ECO4_FINAL)/$(DESIGN).def: $(ECO4_ROUND_DB) $(ECO_FINISH_STAMP)
	mkdir -p $(ECO4_RESULTS) $(ECO4_LOGS) $(ECO4_REPORTS) $(ECO4_FINAL)
	cp $(ECO4_ROUND_DB) $(ECO4_RESULTS)/5_route.odb
	cp $(ECO4_ROUND_DB:.odb=.sdc) $(ECO4_RESULTS)/5_route.sdc
	cd $(ECO4_RESULTS) && rm -f 6_*
	$(ECO4_MAKE) USE_FILL=1 FILL_CONFIG=$(abspath $(ECO_FILL_CONFIG)) do-finish do-gds
	rm -f $(ECO4_FINAL)/$(DESIGN).gds
	cp $(ECO4_RESULTS)/6_final.v $(ECO4_FINAL)/$(DESIGN).v
	cp $(ECO4_RESULTS)/6_final.sdc $(ECO4_FINAL)/$(DESIGN).sdc
	cp $(ECO4_RESULTS)/6_final.def $(ECO4_FINAL)/$(DESIGN).def

$(ECO4_FINAL)/$(DESIGN).gds: $(ECO4_FINAL)/$(DESIGN).def $(ECO_METAL_FILL_STAMP)
	$(ECO_FILL_PYTHON) eco/metal_fill.py --gds $(ECO4_RESULTS)/6_final.gds --def $(ECO4_RESULTS)/6_final.def \
	  --top $(DESIGN) --out $(ECO4_RESULTS)/6_final_fill.gds --threads $(ECO_FILL_THREADS) \
	  > $(ECO4_LOGS)/6_metal_fill.log 2>&1; status=$$?; cat $(ECO4_LOGS)/6_metal_fill.log; exit $$status
	cp $(ECO4_RESULTS)/6_final_fill.gds $@

# Release 1.3 from its commit, the synthesized netlist of the new RTL,
# which sign-off compares the ECO with, and the ECO
eco4:
	$(MAKE) --no-print-directory eco4-base
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory eco4-files

eco4-files: $(ECO4_FINAL)/$(DESIGN).def $(ECO4_FINAL)/$(DESIGN).gds

# Router violations of the round and negative slack of its final report
check-eco4: $(ECO4_FINAL)/$(DESIGN).def
	python3 scripts/check_routed.py --drc-report $(ECO4_REPORTS)/eco_route_drc.rpt \
	  --report $(ECO4_LOGS)/6_report.json --pending signoff/pending

# Picture of the routed layout
picture-eco4:
	test -f $(ECO4_FINAL)/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO4_FINAL)/$(DESIGN).def) IMAGE=$(abspath doc/layout_routed_eco4.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  $(PICTURE_EXE) -gui -no_init -threads $(PNR_THREADS) flow/picture.tcl
