# Release switch

# Empty for release 1.0, or the name of the ECO in eco/eco.mk
ECO ?=
ifneq ($(strip $(ECO)),)
ifneq ($(strip $(ECO)),$(ECO_NAME))
$(error ECO=$(ECO) is not a release: leave ECO empty for release 1.0, or set ECO=$(ECO_NAME))
endif
endif

# The ECO's inputs for the checks and the hand-off. Synthesis, placement and
# the stitching report stay those of release 1.0. The hand-off reads these
# when its rules are read, so scripts/handoff.mk comes after this file.
ifeq ($(strip $(ECO)),$(ECO_NAME))

# Netlist benches
SIM_NETLIST = $(ECO_FINAL)/$(DESIGN).v
SCAN_SIM_DIR = build/sim_scan_$(ECO_NAME)
FOUR_STATE_DIR = build/sim_four_state_$(ECO_NAME)
BIST_NETLIST = $(ECO_FINAL)/$(DESIGN).v
BIST_WORK = build/sim_bist_$(ECO_NAME)

# Supply checks. The runs keep build at the release 1.0 folder, which holds
# the ECO's start and the synthesized netlist, and read the ECO's DEF from
# the configuration's own eco folder.
EM_SIGNOFF_CONFIG = signoff/$(DESIGN)_$(ECO_NAME).toml
EM_SIGNOFF_DIR = build/signoff/em_ir_$(ECO_NAME)
EM_FAST_DIR = build/signoff/em_fast_$(ECO_NAME)
EM_SLOW_DIR = build/signoff/em_slow_$(ECO_NAME)
EM_DEF = $(ECO_FINAL)/$(DESIGN).def
# The solver's Metal1 rail currents break Kirchhoff's current law on this
# layout (signoff/pending, em_current): the rail model judges the rails
EM_RAIL_CURRENTS = model

# Clock and floorplan checks
CLOCK_REPORT = $(ECO_BUILD)/reports/clocks.rpt
CHECK_ROUTED = $(if $(filter $(abspath $(ECO_FINAL)/$(DESIGN).def),$(abspath $(CHECK_DEF))),1,0)

# Equivalence of the routed netlist with the placed one of release 1.0
EQUIV_ROOT = $(ECO_BUILD)/equiv
EQUIV_ROUTED_NETLIST = $(ECO_FINAL)/$(DESIGN).v

# Hand-off views
HANDOFF_DIR = build/handoff_$(ECO_NAME)
HANDOFF_SIGNOFF_DIR = build/signoff/whole_$(ECO_NAME)
HANDOFF_EM_FAST_DIR = build/signoff/em_fast_$(ECO_NAME)
HANDOFF_EM_SLOW_DIR = build/signoff/em_slow_$(ECO_NAME)
HANDOFF_DB = $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS = $(ECO_RESULTS)/6_final_fill.gds
HANDOFF_DEF = $(ECO_FINAL)/$(DESIGN).def

endif
