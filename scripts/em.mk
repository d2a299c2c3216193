# Supply current density, IR drop and clock trunks

.PHONY: em-signoff em-corner-signoff check-em check-em-selftest em-network em-network-selftest em-network-case

# Inputs of the check. The power and ir files come from a sign-off run of
# the power and ir groups (em-signoff), which must have judged the same DEF.
# The power at the highest supply and at the highest temperature comes from
# two more runs at those corners (em-corner-signoff).
EM_SIGNOFF_CONFIG ?= signoff/ldpc_dec.toml
EM_SIGNOFF_BUILD ?= $(BUILD_DIR)
EM_SIGNOFF_DIR ?= build/signoff/em_ir
EM_FAST_DIR ?= build/signoff/em_fast
EM_SLOW_DIR ?= build/signoff/em_slow
EM_FAST_CORNER ?= fast_1p32V_m40C
EM_SLOW_CORNER ?= slow_1p08V_125C
EM_SIGNOFF_JOBS ?= 4
EM_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
EM_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
EM_CELL_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
EM_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
EM_LEAKAGE_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p35V_125C.lib
EM_CLOCKS ?= clk s_axi_aclk jtag_tck

# Limits: 1.25 times peak-load power, 60% of 70% of the DC current limit,
# a 2% drop, and trunks at twice the layer width and spacing that may fall
# back to default width for at most one cell row (3.78 um) at a pin
EM_SCALE ?= 1.25
EM_DENSITY_FRACTION ?= 0.42
EM_DROP_LIMIT ?= 2.0
EM_TRUNK_RULE ?= clock_trunk
EM_TAPER_LIMIT ?= 3.78

# The rails are judged by the solver's segment currents, or by the rail
# model (each rail a chain of resistors between its via stacks, fed by the
# power of each cell) where signoff/pending gives the solver's rail currents
# a 'tool:' row. The model also adds each rail's own drop to the solver's
# drop at its via stacks, and is run once more with the solver's pin joins
# to compare with the solver's worst rail segment.
EM_RAIL_CURRENTS ?= solver

# The model with joins takes the straps at one potential and each rail as a
# straight chain, so it misses the solver's worst rail segment by 35% (VSS)
# and 61% (VDD) on release 1.1 (run record Check of the Metal1 rails
# against the solver's pin joins). The tolerance is set above that gap, and
# the script's own default is 10%.
EM_JOIN_TOLERANCE ?= 65

# The rail model is held to the layout network of make em-network (each
# rail a plain strip at its sheet resistance, the solver's pin joins
# removed, each cell's current at its nearest pin terminal), which comes
# within 7.6% of it on release 1.2 (run record Check of the rail model
# against the layout network). The rows file is written for one DEF and
# kept with the release.
EM_LAYOUT_RAILS ?= signoff/em_layout_rails$(if $(strip $(ECO)),_$(strip $(ECO))).csv
EM_LAYOUT_RULE ?= nearest
EM_LAYOUT_TOLERANCE ?= 10

EM_CHECK = python3 scripts/em_check.py --scale $(EM_SCALE) --density-fraction $(EM_DENSITY_FRACTION) \
  --drop-limit $(EM_DROP_LIMIT) --taper-limit $(EM_TAPER_LIMIT)

em-signoff:
	signoff run $(EM_SIGNOFF_CONFIG) --only power,ir -D build=$(EM_SIGNOFF_BUILD) --out $(EM_SIGNOFF_DIR) -j $(EM_SIGNOFF_JOBS)

em-corner-signoff:
	signoff run $(EM_SIGNOFF_CONFIG) --only power,ir -D build=$(EM_SIGNOFF_BUILD) -D power_corner=$(EM_FAST_CORNER) \
	  --out $(EM_FAST_DIR) -j $(EM_SIGNOFF_JOBS)
	signoff run $(EM_SIGNOFF_CONFIG) --only power -D build=$(EM_SIGNOFF_BUILD) -D power_corner=$(EM_SLOW_CORNER) \
	  --out $(EM_SLOW_DIR) -j $(EM_SIGNOFF_JOBS)

check-em:
	$(EM_CHECK) --rail-currents $(EM_RAIL_CURRENTS) --join-tolerance $(EM_JOIN_TOLERANCE) \
	  $(if $(and $(filter model,$(EM_RAIL_CURRENTS)),$(EM_LAYOUT_RAILS)),--layout-rails $(EM_LAYOUT_RAILS) --layout-rule $(EM_LAYOUT_RULE) \
	  --layout-tolerance $(EM_LAYOUT_TOLERANCE)) \
	  --signoff $(EM_SIGNOFF_DIR) --fast-signoff $(EM_FAST_DIR) --slow-signoff $(EM_SLOW_DIR) \
	  --leakage-liberty $(EM_LEAKAGE_LIBERTY) --def $(EM_DEF) --tech-lef $(EM_TECH_LEF) \
	  --cell-lef $(EM_CELL_LEFS) --liberty $(EM_LIBERTY) --clocks $(EM_CLOCKS) --trunk-rule $(EM_TRUNK_RULE)

# Each case overlays em_good with its own files, may list files to remove
# and give more options in args. A bad case holds in expect a text that its
# FAIL line must contain; a case with a file pass must pass, as em_good does.
EM_CASE_DIR = tests/cases
EM_GOOD_CASES = $(EM_CASE_DIR)/em_good $(patsubst %/pass,%,$(wildcard $(EM_CASE_DIR)/em_*/pass))
EM_BAD_CASES = $(filter-out $(EM_GOOD_CASES),$(wildcard $(EM_CASE_DIR)/em_*))
EM_SELFTEST_DIR = build/em_selftest

check-em-selftest:
	@rm -rf $(EM_SELFTEST_DIR) && mkdir -p $(EM_SELFTEST_DIR)
	@failed=0; \
	for source in $(EM_GOOD_CASES) $(EM_BAD_CASES); do \
	  name=$$(basename $$source); work=$(EM_SELFTEST_DIR)/$$name; \
	  cp -r $(EM_CASE_DIR)/em_good $$work && cp -r $$source/. $$work/; \
	  if [ -f $$work/remove ]; then (cd $$work && rm -f $$(cat remove)); fi; \
	  $(EM_CHECK) --signoff $$work --fast-signoff $$work/fast --slow-signoff $$work/slow \
	    --leakage-liberty $$work/leak_low.lib $$work/leak_high.lib --def $$work/block.def --tech-lef $$work/tech.lef \
	    --cell-lef $$work/cells.lef --liberty $$work/cells.lib --clocks clk --trunk-rule trunk \
	    $$(cat $$work/args 2>/dev/null) > $$work.log 2>&1; status=$$?; \
	  if [ $$name = em_good ] || [ -f $$source/pass ]; then \
	    if [ $$status -eq 0 ]; then echo "em-selftest: $$name passes"; \
	    else echo "em-selftest: FAIL $$name does not pass, see $$work.log"; failed=1; fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "em-selftest: FAIL $$name passes"; failed=1; \
	  else \
	    line=$$(grep "^em: FAIL" $$work.log | grep -F -f $$source/expect | head -1); \
	    if [ -s $$source/expect ] && [ -n "$$line" ]; then echo "em-selftest: $$name fails as expected: $$line"; \
	    else echo "em-selftest: FAIL $$name fails without the expected line, see $$work.log"; failed=1; fi; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "em-selftest: FAIL"; exit 1; fi; \
	echo "em-selftest: PASS, $(words $(EM_GOOD_CASES)) good cases pass and $(words $(EM_BAD_CASES)) bad cases fail"

# The ir solver's own network. OpenROAD, which the ir check runs, writes the
# network of each supply net from the ir check's own script, and
# scripts/pg_network.py solves it again, compares it with the solver's files
# and solves it once more as the layout connects it. The solve needs scipy,
# which CI does not install, so these targets are not in CI.
EM_SOLVER_EXE ?= openroad
EM_NETWORK_DIR ?= build/pg_network$(if $(strip $(ECO)),_$(strip $(ECO)))
EM_NETWORK_NETS ?= VDD VSS
EM_NETWORK_THREADS ?= 4
EM_NETWORK_TOLERANCE ?= 1.0
EM_NETWORK_MESH_FACTOR ?= 3
# More options of scripts/pg_network.py, such as --near X Y or --keep-pin-mesh
EM_NETWORK_OPTIONS ?=
EM_NETWORK_REPORT ?= $(EM_NETWORK_DIR)/report.txt
EM_NETWORK = OMP_NUM_THREADS=$(EM_NETWORK_THREADS) python3 scripts/pg_network.py --scale $(EM_SCALE) --density-fraction $(EM_DENSITY_FRACTION) \
  --tolerance $(EM_NETWORK_TOLERANCE) --mesh-factor $(EM_NETWORK_MESH_FACTOR)

# Write a net's deck with the ir script of a sign-off folder, in the folder
# given, where the script also leaves its own current and voltage files
# (arguments: ir script, output folder, net)
em_network_deck = ir_script=$$(realpath $(1)) && mkdir -p $(2) && (cd $(2) && rm -f $(3).sp $(3).sp.part && \
  PG_IR_SCRIPT=$$ir_script PG_SPICE=$(3).sp.part \
  $(EM_SOLVER_EXE) -no_init -no_splash -threads $(EM_NETWORK_THREADS) -exit $(CURDIR)/scripts/pg_network.tcl \
  > $(3).log 2>&1 && mv $(3).sp.part $(3).sp)

# The decks are written again when the ir check has run since
em-network:
	@for net in $(EM_NETWORK_NETS); do \
	  script=$(EM_SIGNOFF_DIR)/ir/$$net.tcl; deck=$(EM_NETWORK_DIR)/$$net.sp; \
	  if [ ! -f $$script ]; then echo "em-network: FAIL $$script is missing: run make em-signoff first"; exit 1; fi; \
	  if [ -s $$deck ] && [ $$deck -nt $$script ]; then echo "em-network: $$deck is newer than $$script, kept"; continue; fi; \
	  echo "em-network: writing $$deck from $$script"; \
	  $(call em_network_deck,$$script,$(EM_NETWORK_DIR),$$net) \
	    || { tail -5 $(EM_NETWORK_DIR)/$$net.log; echo "em-network: FAIL no deck of $$net, see $(EM_NETWORK_DIR)/$$net.log"; exit 1; }; \
	  for kind in current voltage; do \
	    if cmp -s $(EM_NETWORK_DIR)/$$net.$$kind.csv $(EM_SIGNOFF_DIR)/ir/$$net.$$kind.csv; then \
	      echo "em-network: $$net.$$kind.csv of this run is the same as the sign-off's"; \
	    else echo "em-network: $$net.$$kind.csv of this run differs from the sign-off's (the deck is compared with the sign-off's)"; fi; \
	  done; \
	done
	$(EM_NETWORK) --network $(EM_NETWORK_DIR) --signoff $(EM_SIGNOFF_DIR) --def $(EM_DEF) --tech-lef $(EM_TECH_LEF) \
	  --nets $(EM_NETWORK_NETS) --rails-out $(EM_LAYOUT_RAILS) $(EM_NETWORK_OPTIONS) \
	  2>&1 | tee $(EM_NETWORK_REPORT); test $${PIPESTATUS[0]} -eq 0

# The good case is a small layout whose decks and solver files OpenROAD
# writes here. Each bad case overlays it with its own files, may list files
# to remove, and holds in expect a text that its FAIL line must contain.
EM_NETWORK_GOOD_CASE = tests/cases/pg_network_good
EM_NETWORK_BAD_CASES = $(filter-out $(EM_NETWORK_GOOD_CASE),$(wildcard tests/cases/pg_network_*))
EM_NETWORK_SELFTEST_DIR = build/pg_network_selftest

em-network-case:
	@mkdir -p $(EM_NETWORK_SELFTEST_DIR)
	@for net in VDD VSS; do \
	  echo "em-network-case: writing $(EM_NETWORK_GOOD_CASE)/$$net.sp and ir/$$net.*.csv"; \
	  $(call em_network_deck,$(EM_NETWORK_GOOD_CASE)/ir/$$net.tcl,$(EM_NETWORK_GOOD_CASE)/ir,$$net) \
	    && mv $(EM_NETWORK_GOOD_CASE)/ir/$$net.sp $(EM_NETWORK_GOOD_CASE)/$$net.sp \
	    && mv $(EM_NETWORK_GOOD_CASE)/ir/$$net.log $(EM_NETWORK_SELFTEST_DIR)/case_$$net.log \
	    && sed -i '1a * Written by make em-network-case: scripts/pg_network.tcl on ir/'$$net'.tcl' \
	         $(EM_NETWORK_GOOD_CASE)/$$net.sp \
	    || { echo "em-network-case: FAIL, see $(EM_NETWORK_GOOD_CASE)/ir/$$net.log"; exit 1; }; \
	done
	@echo "em-network-case: writing $(EM_NETWORK_GOOD_CASE)/report.json with the digest of its DEF"
	@printf '{\n  "inputs": {\n    "block.def": "%s"\n  }\n}\n' \
	  $$(sha256sum $(EM_NETWORK_GOOD_CASE)/block.def | cut -d' ' -f1) > $(EM_NETWORK_GOOD_CASE)/report.json

em-network-selftest:
	@rm -rf $(EM_NETWORK_SELFTEST_DIR) && mkdir -p $(EM_NETWORK_SELFTEST_DIR)
	@failed=0; \
	for source in $(EM_NETWORK_GOOD_CASE) $(EM_NETWORK_BAD_CASES); do \
	  name=$$(basename $$source); work=$(EM_NETWORK_SELFTEST_DIR)/$$name; \
	  cp -r $(EM_NETWORK_GOOD_CASE) $$work && cp -r $$source/. $$work/; \
	  if [ -f $$work/remove ]; then (cd $$work && rm -f $$(cat remove)); fi; \
	  $(EM_NETWORK) --network $$work --signoff $$work --def $$work/block.def --tech-lef $$work/tech.lef \
	    --rails-out $$work/rails.csv $$(cat $$work/args 2>/dev/null) > $$work.log 2>&1; status=$$?; \
	  if [ $$name = $$(basename $(EM_NETWORK_GOOD_CASE)) ]; then \
	    if [ $$status -eq 0 ]; then echo "em-network-selftest: $$name passes"; \
	    else echo "em-network-selftest: FAIL $$name does not pass, see $$work.log"; failed=1; fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "em-network-selftest: FAIL $$name passes"; failed=1; \
	  else \
	    line=$$(grep "^pg_network: FAIL" $$work.log | grep -F -f $$source/expect | head -1); \
	    if [ -s $$source/expect ] && [ -n "$$line" ]; then echo "em-network-selftest: $$name fails as expected: $$line"; \
	    else echo "em-network-selftest: FAIL $$name fails without the expected line, see $$work.log"; failed=1; fi; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "em-network-selftest: FAIL"; exit 1; fi; \
	echo "em-network-selftest: PASS, 1 good case passes and $(words $(EM_NETWORK_BAD_CASES)) bad cases fail"
