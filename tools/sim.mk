# Gate-level and four-state simulations

SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)
# The netlist runs from X with zero-delay cell models
SIM_GATE_OPTIONS = -nospecify
SIM_RUN = SIM_EXE=$(SIM_EXE) tools/sim.sh

SIM_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
SCAN_CHAINS_REPORT ?= $(PNR_REPORTS)/scan_chains.txt

# Models. The project's clock gate model comes after the kit's cells, so
# that it replaces the kit's own.
PDK_ROOT ?= /opt/pdk
SIM_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELL_MODELS = $(SIM_CELL_DIR)/sg13g2_udp.v $(SIM_CELL_DIR)/sg13g2_stdcell.v
SIM_SRAM_MODELS = $(addprefix $(SIM_SRAM_DIR)/, \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v)
SIM_CLOCK_GATE_MODEL = tb/models/sg13g2_slgcp_1.sv
SIM_GATE_MODELS = $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(SIM_CLOCK_GATE_MODEL)
SIM_RTL_MODELS = $(SIM_SRAM_MODELS) $(SIM_CLOCK_GATE_MODEL)
SIM_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-chains scan-shift-sim scan-shift-sim-selftest \
        four-state-sim four-state-sim-rtl four-state-sim-netlist four-state-sim-selftest

# Scan shift through every chain of the routed netlist
SCAN_SIM_DIR = build/sim_scan
SCAN_CUT_CHAIN ?= 7

scan-chains:
	@test -f $(SIM_NETLIST) || { echo "scan chains: FAIL, no netlist at $(SIM_NETLIST)"; exit 1; }
	@test -z "$(SCAN_CHAINS_REPORT)" -o -f "$(SCAN_CHAINS_REPORT)" \
	  || { echo "scan chains: FAIL, no stitching report at $(SCAN_CHAINS_REPORT)"; exit 1; }
	mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_chains.py $(SIM_NETLIST) $(if $(SCAN_CHAINS_REPORT),--report $(SCAN_CHAINS_REPORT)) \
	  --plusargs $(SCAN_SIM_DIR)/chains.f --members $(SCAN_SIM_DIR)/chain_members.txt

scan-shift-sim: scan-chains
	printf '%s\n' $(SIM_GATE_MODELS) $(SIM_NETLIST) tb/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f
	$(SIM_RUN) --log $(SCAN_SIM_DIR)/scan_shift.log --pass '^SCAN SHIFT PASS' -- \
	  -f $(SCAN_SIM_DIR)/files.f -f $(SCAN_SIM_DIR)/chains.f $(SIM_GATE_OPTIONS) \
	  --top scan_shift_tb $(SIM_OPTIONS)

# The bad netlists keep the chain lengths of the good one. A cut chain must
# not pass its pattern, and a lockup latch held open in front of a
# falling-edge flop must shorten its chain by one.
SCAN_SELFTEST_DIR = $(SCAN_SIM_DIR)/selftest
scan-shift-sim-selftest: scan-chains
	mkdir -p $(SCAN_SELFTEST_DIR)
	python3 scripts/break_scan_chain.py $(SIM_NETLIST) $(SCAN_SIM_DIR)/chain_members.txt \
	  $(SCAN_SELFTEST_DIR)/cut.v --cut $(SCAN_CUT_CHAIN)
	python3 scripts/break_scan_chain.py $(SIM_NETLIST) $(SCAN_SIM_DIR)/chain_members.txt \
	  $(SCAN_SELFTEST_DIR)/lockup.v --open-lockup
	if python3 scripts/scan_chains.py $(SCAN_SELFTEST_DIR)/cut.v; then \
	  echo "scan chains: self-test FAIL, the trace passed a cut chain"; exit 1; \
	else echo "scan chains: self-test PASS, the trace found the cut"; fi
	printf '%s\n' $(SIM_GATE_MODELS) $(SCAN_SELFTEST_DIR)/cut.v tb/scan_shift_tb.sv > $(SCAN_SELFTEST_DIR)/cut.f
	$(SIM_RUN) --log $(SCAN_SELFTEST_DIR)/cut.log --pass '^SCAN SHIFT PASS' \
	  --fail 'chain +$(SCAN_CUT_CHAIN): pattern never out whole.*FAIL' -- \
	  -f $(SCAN_SELFTEST_DIR)/cut.f -f $(SCAN_SIM_DIR)/chains.f $(SIM_GATE_OPTIONS) \
	  --top scan_shift_tb $(SIM_OPTIONS)
	printf '%s\n' $(SIM_GATE_MODELS) $(SCAN_SELFTEST_DIR)/lockup.v tb/scan_shift_tb.sv > $(SCAN_SELFTEST_DIR)/lockup.f
	$(SIM_RUN) --log $(SCAN_SELFTEST_DIR)/lockup.log --pass '^SCAN SHIFT PASS' \
	  --fail 'chain +[0-9]+: length [0-9]+, expected [0-9]+, [1-9][0-9]* lockups.*FAIL' -- \
	  -f $(SCAN_SELFTEST_DIR)/lockup.f -f $(SCAN_SIM_DIR)/chains.f $(SIM_GATE_OPTIONS) \
	  --top scan_shift_tb $(SIM_OPTIONS)
	@echo "scan-shift-sim-selftest: PASS, every bad input failed"

# Control outputs known after reset, on the RTL and on the routed netlist
FOUR_STATE_DIR = build/sim_four_state

four-state-sim: four-state-sim-rtl four-state-sim-netlist

four-state-sim-rtl:
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(SIM_RTL_FILES) $(SIM_RTL_MODELS) tb/four_state_tb.sv > $(FOUR_STATE_DIR)/rtl.f
	$(SIM_RUN) --log $(FOUR_STATE_DIR)/rtl.log --pass '^FOUR STATE PASS' -- \
	  -f $(FOUR_STATE_DIR)/rtl.f --top four_state_tb $(SIM_OPTIONS)

four-state-sim-netlist:
	@test -f $(SIM_NETLIST) || { echo "four state: FAIL, no netlist at $(SIM_NETLIST)"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(SIM_GATE_MODELS) $(SIM_NETLIST) tb/four_state_tb.sv > $(FOUR_STATE_DIR)/netlist.f
	$(SIM_RUN) --log $(FOUR_STATE_DIR)/netlist.log --pass '^FOUR STATE PASS' -- \
	  -f $(FOUR_STATE_DIR)/netlist.f $(SIM_GATE_OPTIONS) --top four_state_tb $(SIM_OPTIONS)

# The bad RTL has the reset of s_axi_bvalid removed
FOUR_STATE_BAD_DIR = $(FOUR_STATE_DIR)/selftest
four-state-sim-selftest:
	mkdir -p $(FOUR_STATE_BAD_DIR)
	sed '/if (!axi_reset_n) begin/,/end else begin/{/s_axi_bvalid <= 1.b0;/d}' \
	  rtl/ldpc_axi_regs.sv > $(FOUR_STATE_BAD_DIR)/ldpc_axi_regs.sv
	if cmp -s rtl/ldpc_axi_regs.sv $(FOUR_STATE_BAD_DIR)/ldpc_axi_regs.sv; then \
	  echo "four state: self-test FAIL, the reset of s_axi_bvalid was not found"; exit 1; fi
	diff rtl/ldpc_axi_regs.sv $(FOUR_STATE_BAD_DIR)/ldpc_axi_regs.sv || true
	printf '%s\n' $(patsubst rtl/ldpc_axi_regs.sv,$(FOUR_STATE_BAD_DIR)/ldpc_axi_regs.sv,$(SIM_RTL_FILES)) \
	  $(SIM_RTL_MODELS) tb/four_state_tb.sv > $(FOUR_STATE_BAD_DIR)/rtl.f
	$(SIM_RUN) --log $(FOUR_STATE_BAD_DIR)/rtl.log --pass '^FOUR STATE PASS' \
	  --fail 's_axi_bvalid unknown in' -- \
	  -f $(FOUR_STATE_BAD_DIR)/rtl.f --top four_state_tb $(SIM_OPTIONS)
	@echo "four-state-sim-selftest: PASS, the bad input failed"
