# Memory BIST simulation of the routed netlist

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
BIST_SIM_EXE ?= poppy
BIST_THREADS ?= 4
BIST_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
BIST_WORK = build/sim_bist

BIST_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BIST_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BIST_SRAM_CORE_1P = RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_SRAM_CORE_2P = RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BIST_SRAM_MODELS = $(addprefix $(BIST_SRAM_DIR)/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     RM_IHPSG13_1P_64x64_c2_bm_bist.v $(BIST_SRAM_CORE_1P) $(BIST_SRAM_CORE_2P))

# The kit's cell file also holds a clock-gate model. The project's own comes
# later in the list, and the simulator keeps the last declaration.
BIST_MODELS = $(BIST_CELL_DIR)/sg13g2_udp.v $(BIST_CELL_DIR)/sg13g2_stdcell.v \
              $(BIST_SRAM_MODELS) tb/models/sg13g2_slgcp_1.sv

# Four states from X, cell and macro timing off
BIST_SIM = $(BIST_SIM_EXE) sim --top bist_netlist_tb -nospecify --threads $(BIST_THREADS)

.PHONY: bist-netlist-sim bist-netlist-sim-selftest bist-netlist-input

bist-netlist-input:
	@test -f $(BIST_NETLIST) || { echo "bist-netlist: FAIL, no netlist at $(BIST_NETLIST)"; exit 1; }
	@for model in $(BIST_MODELS); do \
	  test -f $$model || { echo "bist-netlist: FAIL, model $$model missing"; exit 1; }; \
	done
	@mkdir -p $(BIST_WORK)

# BIST through the TAP, all 16 macros must pass
bist-netlist-sim: bist-netlist-input
	printf '%s\n' $(BIST_MODELS) $(BIST_NETLIST) tb/bist_netlist_tb.sv > $(BIST_WORK)/files.f
	@echo "bist-netlist: simulating $(BIST_NETLIST) with $(BIST_THREADS) threads"
	@start=$$SECONDS; \
	$(BIST_SIM) -f $(BIST_WORK)/files.f 2>&1 | tee $(BIST_WORK)/bist.log; status=$${PIPESTATUS[0]}; \
	echo "bist-netlist: simulator exit $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 0 && grep -qx "bist-netlist: PASS" $(BIST_WORK)/bist.log

# Self-test on bad inputs. A copy of one SRAM core model gets one read data
# bit stuck, and the run must fail with exactly the macros of that type
# flagged. Arguments: run name, core model, output, its register, macros
# that must fail, stuck value.
BIST_BAD_DIR = $(BIST_WORK)/selftest
BIST_STUCK_BIT = 5

define bist_stuck_run
	mkdir -p $(BIST_BAD_DIR)/$(1)
	sed 's/^assign $(3)= *$(4);/assign $(3) = $(4) $(if $(filter 1,$(6)),|,\& ~) ({{(P_DATA_WIDTH-1){1'"'"'b0}}, 1'"'"'b1} << $(BIST_STUCK_BIT));/' \
	  $(BIST_SRAM_DIR)/$(2) > $(BIST_BAD_DIR)/$(1)/$(2)
	@grep -q '^assign $(3) = $(4) [|&] ' $(BIST_BAD_DIR)/$(1)/$(2) \
	  || { echo "bist-netlist-selftest: FAIL, no stuck bit in $(BIST_BAD_DIR)/$(1)/$(2)"; exit 1; }
	printf '%s\n' $(filter-out %/$(2),$(BIST_MODELS)) $(BIST_BAD_DIR)/$(1)/$(2) $(BIST_NETLIST) \
	  tb/bist_netlist_tb.sv > $(BIST_BAD_DIR)/$(1)/files.f
	@echo "bist-netlist-selftest: $(3) bit $(BIST_STUCK_BIT) stuck at $(6) in $(2)"
	@if $(BIST_SIM) -f $(BIST_BAD_DIR)/$(1)/files.f 2>&1 | tee $(BIST_BAD_DIR)/$(1)/sim.log; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "bist-netlist-selftest: FAIL, the run passed with a stuck bit"; exit 1; fi
	@failed=$$(sed -n 's/^bist-netlist: macro *\([0-9]*\) FAIL .*/\1/p' $(BIST_BAD_DIR)/$(1)/sim.log | xargs); \
	passed=$$(grep -c '^bist-netlist: macro *[0-9]* pass ' $(BIST_BAD_DIR)/$(1)/sim.log); \
	if [ "$$failed" != "$(5)" ] || [ $$((passed + $(words $(5)))) -ne 16 ]; then \
	  echo "bist-netlist-selftest: FAIL, macros failing: $$failed ($$passed passing), expected $(5)"; exit 1; fi; \
	echo "bist-netlist-selftest: macros $(5) failed as expected"
endef

# The stuck bit on port A fails the rollback macros (flags 14 and 15) in the
# March elements, and one on port B fails the two-port macros (flags 0 to
# 13) in the two elements that read through port B, stuck at either value.
# With rst_n held low BIST never ends, and the poll must time out.
bist-netlist-sim-selftest: bist-netlist-input
	$(call bist_stuck_run,port_a_1p,$(BIST_SRAM_CORE_1P),A_DOUT,dr_r,14 15,1)
	$(call bist_stuck_run,port_b_2p_one,$(BIST_SRAM_CORE_2P),B_DOUT,dr_b_r,$(shell seq 0 13),1)
	$(call bist_stuck_run,port_b_2p_zero,$(BIST_SRAM_CORE_2P),B_DOUT,dr_b_r,$(shell seq 0 13),0)
	mkdir -p $(BIST_BAD_DIR)/timeout
	printf '%s\n' $(BIST_MODELS) $(BIST_NETLIST) tb/bist_netlist_tb.sv > $(BIST_BAD_DIR)/timeout/files.f
	@echo "bist-netlist-selftest: rst_n held low, BIST never ends"
	@if $(BIST_SIM) -f $(BIST_BAD_DIR)/timeout/files.f +hold_core_reset 2>&1 \
	  | tee $(BIST_BAD_DIR)/timeout/sim.log; test $${PIPESTATUS[0]} -eq 0; then \
	  echo "bist-netlist-selftest: FAIL, the run passed without BIST"; exit 1; fi
	@grep -q "timeout: BIST not done" $(BIST_BAD_DIR)/timeout/sim.log \
	  || { echo "bist-netlist-selftest: FAIL, the run without BIST failed but not by the timeout"; exit 1; }
	@echo "bist-netlist-selftest: PASS, every bad input failed"
