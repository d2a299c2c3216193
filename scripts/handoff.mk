# Hand-off views of the routed block

.PHONY: handoff handoff-views handoff-check handoff-selftest handoff-clean

# Inputs: the flow's final database, its GDS and DEF, the sign-off run whose
# parasitics and IR drop reports go with them, and the power runs at the
# fast and slow corners for the current density check, all as make signoff
# writes them
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF_DIR ?= build/signoff/whole
HANDOFF_EM_FAST_DIR ?= build/signoff/em_fast
HANDOFF_EM_SLOW_DIR ?= build/signoff/em_slow
HANDOFF_SIGNOFF_RUNS = $(HANDOFF_SIGNOFF_DIR) $(HANDOFF_EM_FAST_DIR) $(HANDOFF_EM_SLOW_DIR)
HANDOFF_DB ?= $(PNR_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(PNR_RESULTS)/6_final.gds
HANDOFF_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
HANDOFF_PIN_ORDER ?= flow/pin_order.cfg

# Tools. Steps run side by side on one thread each.
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1
HANDOFF_TIMER ?= sta
HANDOFF_READER ?= openroad
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                    $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Modes and corners. Sign-off's SPEF of a corner scales the capacitance unit
# alone, by 1.12 at the slow corner and 0.88 at the fast one.
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = slow fast
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_RC_slow = maximum RC
HANDOFF_RC_fast = minimum RC
HANDOFF_SCALE_slow = 1.12
HANDOFF_SCALE_fast = 0.88
HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

# Limit: the stand-alone constraints within 1 ps of the project's slack, and
# the worst slack within 1 ps of sign-off's
HANDOFF_SLACK_TOLERANCE ?= 0.001

# Obstructions: the die on the lower layers, the block's own shapes on the
# top ones, where the chip may route between the straps
HANDOFF_DIE_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_SHAPE_LAYERS = TopMetal1 TopMetal2
HANDOFF_OBSTRUCTIONS = --die-layers $(HANDOFF_DIE_LAYERS) --shape-layers $(HANDOFF_SHAPE_LAYERS)

# Pins as the pin placement puts them
HANDOFF_PIN_CHECK = --vertical-layer Metal4 --horizontal-layer Metal3 \
  --supply-nets VDD VSS --supply-layer TopMetal2 --supply-pins 5

HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_BASE = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_STEP = scripts/handoff_step.sh
HANDOFF_VIEWS_PY = scripts/handoff_views.py
HANDOFF_LIBRARY_LINES = ^(library:|[A-Za-z_]+ -> |  ?(rise|fall|[0-9^v]))
HANDOFF_SDC_INPUTS = $(wildcard constraints/$(DESIGN)_*.sdc) /opt/signoff/sdc.tcl

HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_BASE).odb $(HANDOFF_BASE).def $(HANDOFF_BASE).lef \
  $(HANDOFF_BASE).v $(HANDOFF_BASE)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef $(HANDOFF_BASE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(mode)_$(corner).sdc)) \
  $(HANDOFF_BASE)_ir_VDD.rpt $(HANDOFF_BASE)_ir_VSS.rpt $(HANDOFF_BASE)_em.rpt $(HANDOFF_DIR)/pin_order.cfg
HANDOFF_READ_BACK = $(HANDOFF_LOGS)/gds.log $(HANDOFF_LOGS)/layout_db.log $(HANDOFF_LOGS)/layout_def.log \
  $(HANDOFF_LOGS)/layout_verilog.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/library_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/timing_$(mode)_$(corner).log))

# Build and read back every view, then check that they agree
handoff:
	@for run in $(HANDOFF_SIGNOFF_RUNS); do test -f $$run/report.json \
	  || { echo "handoff: FAIL, $$run holds no sign-off run (set HANDOFF_SIGNOFF_DIR, HANDOFF_EM_FAST_DIR, HANDOFF_EM_SLOW_DIR)"; \
	       exit 1; }; done
	@mkdir -p $(HANDOFF_LOGS) && rm -f $(HANDOFF_LOGS)/times.txt
	@start=$$EPOCHREALTIME; \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views \
	  || { echo "handoff: FAIL, a view was not built or not read back"; exit 1; }; \
	$(MAKE) --no-print-directory handoff-check || exit 1; \
	echo "handoff: step times (s), side by side on $(HANDOFF_JOBS) jobs:"; \
	sort -k2 -rn $(HANDOFF_LOGS)/times.txt | awk '{ printf "  %-22s %7.1f\n", $$1, $$2 }'; \
	awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "handoff: total %.0f s\n", end - start }'; \
	echo "handoff: PASS, views in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_LOGS)/signoff.log $(HANDOFF_VIEWS) $(HANDOFF_READ_BACK)

# Check the pins of every view, and the read-back results
handoff-check:
	@$(HANDOFF_STEP) pins $(HANDOFF_LOGS)/pins.log '^(pins|handoff):' \
	  python3 $(HANDOFF_VIEWS_PY) pins --design $(DESIGN) --lef $(HANDOFF_BASE).lef \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib) \
	  --netlist $(HANDOFF_BASE).v --supply-netlist $(HANDOFF_BASE)_pg.v \
	  --pin-order $(HANDOFF_DIR)/pin_order.cfg $(HANDOFF_PIN_CHECK)
	@$(HANDOFF_STEP) results $(HANDOFF_LOGS)/results.log '^(results|handoff):' \
	  python3 $(HANDOFF_VIEWS_PY) results --design $(DESIGN) --logs $(HANDOFF_LOGS) --sdc-dir $(HANDOFF_DIR) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --corner-names $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORNER_$(corner))) \
	  --slow slow --fast fast --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	  --signoff-report $(HANDOFF_SIGNOFF_DIR)/report.json

# Copy the layout and the pin order
$(HANDOFF_BASE).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D) && cp $< $@ && echo "handoff: $(@F) copied from $<"
$(HANDOFF_BASE).odb: $(HANDOFF_DB)
	@mkdir -p $(@D) && cp $< $@ && echo "handoff: $(@F) copied from $<"
$(HANDOFF_BASE).def: $(HANDOFF_DEF)
	@mkdir -p $(@D) && cp $< $@ && echo "handoff: $(@F) copied from $<"
$(HANDOFF_DIR)/pin_order.cfg: $(HANDOFF_PIN_ORDER)
	@mkdir -p $(@D) && cp $< $@ && echo "handoff: $(@F) copied from $<"

# Write the netlists, the router's abstract, the ports' connections and the
# shapes on the top layers
$(HANDOFF_BASE).v $(HANDOFF_BASE)_pg.v $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/ports.tsv \
    $(HANDOFF_WORK)/shapes.tsv &: $(HANDOFF_DB) flow/handoff_export.tcl
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_DB=$(HANDOFF_DB) NETLIST=$(HANDOFF_BASE).v SUPPLY_NETLIST=$(HANDOFF_BASE)_pg.v \
	  ABSTRACT=$(HANDOFF_WORK)/abstract.lef PORTS=$(HANDOFF_WORK)/ports.tsv SHAPES=$(HANDOFF_WORK)/shapes.tsv \
	  SHAPE_LAYERS="$(HANDOFF_SHAPE_LAYERS)" \
	  $(HANDOFF_STEP) export $(HANDOFF_LOGS)/export.log '^export:' \
	  $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_export.tcl

# Give the abstract an origin and its obstructions, and check its antenna
# figures against the cells
$(HANDOFF_BASE).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/ports.tsv $(HANDOFF_WORK)/shapes.tsv \
    $(HANDOFF_VIEWS_PY)
	@$(HANDOFF_STEP) lef $(HANDOFF_LOGS)/lef.log '^(lef|handoff):' \
	  $(HANDOFF_PYTHON) $(HANDOFF_VIEWS_PY) lef --design $(DESIGN) --abstract $(HANDOFF_WORK)/abstract.lef \
	  --ports $(HANDOFF_WORK)/ports.tsv --cell-lef $(HANDOFF_CELL_LEFS) --tech-lef $(HANDOFF_TECH_LEF) \
	  --shapes $(HANDOFF_WORK)/shapes.tsv $(HANDOFF_OBSTRUCTIONS) --output $@

# Note the sign-off runs, so that naming other runs renews what came from them
HANDOFF_RUNS_NOTE = $(HANDOFF_WORK)/signoff_runs.txt
HANDOFF_REPORTS = $(addsuffix /report.json,$(HANDOFF_SIGNOFF_RUNS))

$(HANDOFF_RUNS_NOTE): FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(HANDOFF_SIGNOFF_RUNS))" | cmp -s - $@ || echo "$(abspath $(HANDOFF_SIGNOFF_RUNS))" > $@

# Check that every sign-off run judged the hand-off's DEF. What comes from
# the runs waits for the check but is not renewed by a new check alone.
$(HANDOFF_LOGS)/signoff.log: $(HANDOFF_BASE).def $(HANDOFF_RUNS_NOTE) $(HANDOFF_REPORTS) $(HANDOFF_VIEWS_PY)
	@$(HANDOFF_STEP) signoff $@ '^(signoff|handoff):' \
	  python3 $(HANDOFF_VIEWS_PY) signoff --def $(HANDOFF_BASE).def --reports $(HANDOFF_REPORTS)

# Take each corner's parasitics from sign-off. Then write the corner's timing
# model in a session of its own, from the functional constraints without the
# input drivers, which the top counts itself, and give it the die's area.
define HANDOFF_CORNER_RULES
$(HANDOFF_BASE)_$(1).spef: $(HANDOFF_SIGNOFF_DIR)/parasitics/$(HANDOFF_CORNER_$(1)).spef $(HANDOFF_RUNS_NOTE) \
    | $(HANDOFF_LOGS)/signoff.log
	@$(HANDOFF_STEP) spef-$(1) $(HANDOFF_LOGS)/spef_$(1).log '^(spef|handoff):' \
	  python3 $(HANDOFF_VIEWS_PY) spef --design $(DESIGN) --corner $(HANDOFF_CORNER_$(1)) \
	  --scale $(HANDOFF_SCALE_$(1)) --input $$<
	@cp $$< $$@ && echo "handoff: $$(@F) copied from $$<"

$(HANDOFF_WORK)/model_$(1).sdc: $(HANDOFF_BASE)_func_$(1).sdc
	@{ echo "# $$(<F) without set_driving_cell, for the timing model"; grep -v '^set_driving_cell' $$<; } > $$@

$(HANDOFF_BASE)_$(1).lib: $(HANDOFF_DB) $(HANDOFF_BASE)_$(1).spef $(HANDOFF_WORK)/model_$(1).sdc \
    $(HANDOFF_BASE).lef flow/handoff_model.tcl
	@LIBERTY="$(HANDOFF_LIBS_$(1))" HANDOFF_DB=$(HANDOFF_DB) SPEF=$(HANDOFF_BASE)_$(1).spef \
	  MODEL_SDC=$(HANDOFF_WORK)/model_$(1).sdc DESIGN=$(DESIGN) LIBRARY_NAME=$(DESIGN)_$(1) \
	  CORNER_NAME=$(HANDOFF_CORNER_$(1)) LIBERTY_OUT=$(HANDOFF_WORK)/$(DESIGN)_$(1).lib \
	  $(HANDOFF_STEP) model-$(1) $(HANDOFF_LOGS)/model_$(1).log '^(model:|worst)' \
	  $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_model.tcl
	@$(HANDOFF_STEP) liberty-$(1) $(HANDOFF_LOGS)/liberty_$(1).log '^(liberty|handoff):' \
	  python3 $(HANDOFF_VIEWS_PY) liberty --design $(DESIGN) --lef $(HANDOFF_BASE).lef \
	  --input $(HANDOFF_WORK)/$(DESIGN)_$(1).lib --output $$@

$(HANDOFF_LOGS)/library_$(1).log: $(HANDOFF_BASE).lef $(HANDOFF_BASE)_$(1).lib $(HANDOFF_WORK)/top.v \
    flow/handoff_library.tcl
	@TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$(HANDOFF_BASE).lef LIBERTY=$(HANDOFF_BASE)_$(1).lib \
	  TOP=$(HANDOFF_WORK)/top.v TOP_NAME=$(DESIGN)_top DESIGN=$(DESIGN) CORNER=$(1) \
	  $(HANDOFF_STEP) library-$(1) $$@ '$(HANDOFF_LIBRARY_LINES)' \
	  $(HANDOFF_READER) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_library.tcl
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER_RULES,$(corner))))

# Stand-alone constraints of each mode and corner, from the project's, and
# the hand-off netlist timed with them in a fresh session
define HANDOFF_TIMING_RULES
$(HANDOFF_BASE)_$(1)_$(2).sdc: $(HANDOFF_BASE).v $(HANDOFF_BASE)_$(2).spef flow/handoff_timing.tcl $(HANDOFF_SDC_INPUTS)
	@LIBERTY="$(HANDOFF_LIBS_$(2))" NETLIST=$(HANDOFF_BASE).v DESIGN=$(DESIGN) SPEF=$(HANDOFF_BASE)_$(2).spef \
	  SDC=constraints/$(DESIGN)_$(1).sdc MODE=$(1) CORNER=$(2) CORNER_NAME=$(HANDOFF_CORNER_$(2)) \
	  RC="$(HANDOFF_RC_$(2))" LABEL=project SDC_OUT=$$@ \
	  $(HANDOFF_STEP) sdc-$(1)-$(2) $(HANDOFF_LOGS)/sdc_$(1)_$(2).log '^timing:' \
	  $(HANDOFF_TIMER) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl

$(HANDOFF_LOGS)/timing_$(1)_$(2).log: $(HANDOFF_BASE)_$(1)_$(2).sdc
	@LIBERTY="$(HANDOFF_LIBS_$(2))" NETLIST=$(HANDOFF_BASE).v DESIGN=$(DESIGN) SPEF=$(HANDOFF_BASE)_$(2).spef \
	  SDC=$$< MODE=$(1) CORNER=$(2) LABEL=hand-off \
	  $(HANDOFF_STEP) timing-$(1)-$(2) $$@ '^timing:' \
	  $(HANDOFF_TIMER) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call HANDOFF_TIMING_RULES,$(mode),$(corner)))))

# Sign-off's IR drop reports, and the current density check on its runs
$(HANDOFF_BASE)_ir_%.rpt: $(HANDOFF_SIGNOFF_DIR)/ir/%.log $(HANDOFF_RUNS_NOTE) | $(HANDOFF_LOGS)/signoff.log
	@mkdir -p $(@D) && cp $< $@ && echo "handoff: $(@F) copied from $<"

$(HANDOFF_BASE)_em.rpt: $(HANDOFF_BASE).def $(HANDOFF_RUNS_NOTE) $(HANDOFF_REPORTS) scripts/em_check.py scripts/em.mk \
    | $(HANDOFF_LOGS)/signoff.log
	@$(HANDOFF_STEP) em $(HANDOFF_LOGS)/em.log '^(em: (PASS|FAIL)|ir: )' \
	  $(MAKE) --no-print-directory check-em EM_SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR) \
	  EM_FAST_DIR=$(HANDOFF_EM_FAST_DIR) EM_SLOW_DIR=$(HANDOFF_EM_SLOW_DIR) EM_DEF=$(HANDOFF_BASE).def
	@cp $(HANDOFF_LOGS)/em.log $@ && echo "handoff: $(@F) written"

# Empty top for the read-back of the abstract and the timing models
$(HANDOFF_WORK)/top.v: $(HANDOFF_BASE).v $(HANDOFF_VIEWS_PY)
	@python3 $(HANDOFF_VIEWS_PY) top --design $(DESIGN) --module $(DESIGN)_top --netlist $< --output $@

# Read back the database, the DEF, the netlist with supply pins and the GDS
$(HANDOFF_LOGS)/layout_db.log: $(HANDOFF_BASE).odb flow/handoff_layout.tcl
	@LAYOUT_DB=$< $(HANDOFF_STEP) layout-db $@ '^layout:' \
	  $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_layout.tcl

$(HANDOFF_LOGS)/layout_def.log: $(HANDOFF_BASE).def flow/handoff_layout.tcl
	@LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS)" LAYOUT_DEF=$< \
	  $(HANDOFF_STEP) layout-def $@ '^layout:' \
	  $(HANDOFF_READER) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_layout.tcl

$(HANDOFF_LOGS)/layout_verilog.log: $(HANDOFF_BASE)_pg.v flow/handoff_layout.tcl
	@LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS)" LAYOUT_VERILOG=$< DESIGN=$(DESIGN) \
	  $(HANDOFF_STEP) layout-verilog $@ '^layout:' \
	  $(HANDOFF_READER) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_layout.tcl

$(HANDOFF_LOGS)/gds.log: $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef
	@$(HANDOFF_STEP) gds $@ '^(gds|handoff):' \
	  $(HANDOFF_PYTHON) $(HANDOFF_VIEWS_PY) gds --design $(DESIGN) --gds $< --lef $(HANDOFF_BASE).lef

handoff-clean:
	@rm -rf $(HANDOFF_DIR)

# Each bad case overlays handoff_good with its own files and holds in expect
# a text that one of its FAIL lines must contain
HANDOFF_CASE_DIR = tests/cases
HANDOFF_BAD_CASES = $(filter-out $(HANDOFF_CASE_DIR)/handoff_good,$(wildcard $(HANDOFF_CASE_DIR)/handoff_*))
HANDOFF_SELFTEST_DIR = build/handoff_selftest

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR) && mkdir -p $(HANDOFF_SELFTEST_DIR)
	@failed=0; \
	for source in $(HANDOFF_CASE_DIR)/handoff_good $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $$source); work=$(HANDOFF_SELFTEST_DIR)/$$name; \
	  cp -r $(HANDOFF_CASE_DIR)/handoff_good $$work && cp -r $$source/. $$work/; \
	  status=0; \
	  { python3 $(HANDOFF_VIEWS_PY) pins --design tiny --lef $$work/block.lef \
	      --liberty $$work/tiny_slow.lib $$work/tiny_fast.lib --netlist $$work/tiny.v \
	      --supply-netlist $$work/tiny_pg.v --pin-order $$work/pin_order.cfg $(HANDOFF_PIN_CHECK) || status=1; \
	    $(HANDOFF_PYTHON) $(HANDOFF_VIEWS_PY) lef --design tiny --abstract $$work/abstract.lef --ports $$work/ports.tsv \
	      --cell-lef $$work/cells.lef --tech-lef $$work/tech.lef --shapes $$work/shapes.tsv $(HANDOFF_OBSTRUCTIONS) \
	      --output $$work/tiny.lef || status=1; \
	    python3 $(HANDOFF_VIEWS_PY) signoff --def $$work/tiny.def --reports $$work/report.json || status=1; \
	    python3 $(HANDOFF_VIEWS_PY) spef --design tiny --corner slow --scale $(HANDOFF_SCALE_slow) \
	      --input $$work/tiny_slow.spef || status=1; \
	    python3 $(HANDOFF_VIEWS_PY) results --design tiny --logs $$work --sdc-dir $$work --modes func \
	      --corners slow fast --slow slow --fast fast --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	      --signoff-report $$work/report.json || status=1; \
	  } > $$work.log 2>&1; \
	  if [ $$name = handoff_good ]; then \
	    if [ $$status -eq 0 ]; then echo "handoff-selftest: $$name passes"; \
	    else echo "handoff-selftest: FAIL $$name does not pass, see $$work.log"; failed=1; fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "handoff-selftest: FAIL $$name passes"; failed=1; \
	  else \
	    line=$$(grep "^handoff: FAIL" $$work.log | grep -F -f $$source/expect | head -1); \
	    if [ -s $$source/expect ] && [ -n "$$line" ]; then echo "handoff-selftest: $$name fails as expected: $$line"; \
	    else echo "handoff-selftest: FAIL $$name fails without the expected line, see $$work.log"; failed=1; fi; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff-selftest: FAIL"; exit 1; fi; \
	echo "handoff-selftest: PASS, $(words $(HANDOFF_BAD_CASES)) bad cases fail"
