# Release switch

# Empty for release 1.0, or the name of an ECO: eco1 (eco/eco.mk) for
# release 1.1, eco2 (eco2/eco2.mk) for release 1.2, eco3 (eco3/eco3.mk) for
# release 1.3, eco4 (eco4/eco4.mk) for release 1.4
ECO ?=
RELEASE_ECOS = $(ECO_NAME) $(ECO2_NAME) $(ECO3_NAME) $(ECO4_NAME)
ifneq ($(strip $(ECO)),)
ifeq ($(filter $(strip $(ECO)),$(RELEASE_ECOS)),)
$(error ECO=$(ECO) is not a release: leave ECO empty for release 1.0, or set ECO to one of $(RELEASE_ECOS))
endif
endif

ifeq ($(strip $(ECO)),$(ECO_NAME))
SWITCH_BUILD = $(ECO_BUILD)
SWITCH_FINAL = $(ECO_FINAL)
SWITCH_RESULTS = $(ECO_RESULTS)
endif
ifeq ($(strip $(ECO)),$(ECO2_NAME))
SWITCH_BUILD = $(ECO2_BUILD)
SWITCH_FINAL = $(ECO2_FINAL)
SWITCH_RESULTS = $(ECO2_RESULTS)
endif
ifeq ($(strip $(ECO)),$(ECO3_NAME))
SWITCH_BUILD = $(ECO3_BUILD)
SWITCH_FINAL = $(ECO3_FINAL)
SWITCH_RESULTS = $(ECO3_RESULTS)
endif
ifeq ($(strip $(ECO)),$(ECO4_NAME))
SWITCH_BUILD = $(ECO4_BUILD)
SWITCH_FINAL = $(ECO4_FINAL)
SWITCH_RESULTS = $(ECO4_RESULTS)
endif

# The ECO's inputs for the checks and the hand-off. Synthesis, placement and
# the stitching report stay those of release 1.0. The hand-off reads these
# when its rules are read, so scripts/handoff.mk comes after this file.
ifneq ($(strip $(ECO)),)

# Netlist benches
SIM_NETLIST = $(SWITCH_FINAL)/$(DESIGN).v
SCAN_SIM_DIR = build/sim_scan_$(ECO)
FOUR_STATE_DIR = build/sim_four_state_$(ECO)
BIST_NETLIST = $(SWITCH_FINAL)/$(DESIGN).v
BIST_WORK = build/sim_bist_$(ECO)

# Supply checks. The runs keep build at the release 1.0 folder, which holds
# the ECO's start and the synthesized netlist, and read the ECO's DEF from
# the configuration's own eco folder.
EM_SIGNOFF_CONFIG = signoff/$(DESIGN)_$(ECO).toml
EM_SIGNOFF_DIR = build/signoff/em_ir_$(ECO)
EM_FAST_DIR = build/signoff/em_fast_$(ECO)
EM_SLOW_DIR = build/signoff/em_slow_$(ECO)
EM_DEF = $(SWITCH_FINAL)/$(DESIGN).def
# The solver joins each rectangle of a cell's supply pin to the cell's own
# node, so its Metal1 rail currents take paths that the layout does not
# have (signoff/pending, em_current): the rail model judges the rails
EM_RAIL_CURRENTS = model
# Release 1.1 is judged as it was signed off, with no layout network of its
# own: that network was solved for release 1.2, whose rails carry the
# currents of release 1.1 to the third decimal, and for release 1.3
ifeq ($(strip $(ECO)),$(ECO_NAME))
EM_LAYOUT_RAILS =
endif

# Clock and floorplan checks
CLOCK_REPORT = $(SWITCH_BUILD)/reports/clocks.rpt
CHECK_ROUTED = $(if $(filter $(abspath $(SWITCH_FINAL)/$(DESIGN).def),$(abspath $(CHECK_DEF))),1,0)

# Equivalence of the routed netlist with the placed one of release 1.0
EQUIV_ROOT = $(SWITCH_BUILD)/equiv
EQUIV_ROUTED_NETLIST = $(SWITCH_FINAL)/$(DESIGN).v

# Spare cells, which release 1.3 keeps and release 1.4 uses in part
ifneq ($(filter $(strip $(ECO)),$(ECO3_NAME) $(ECO4_NAME)),)
SPARES_DEF = $(SWITCH_FINAL)/$(DESIGN).def
SPARES_NETLIST = $(SWITCH_FINAL)/$(DESIGN).v
SPARES_DB = $(SWITCH_RESULTS)/6_final.odb
SPARES_DONT_TOUCH = $(SWITCH_BUILD)/spares/dont_touch.txt
endif

# Release 1.4 starts from release 1.3, built at its own commit in a folder
# of its own, which holds the scan stitching report. Its logic changed, so
# its routed netlist is proved against the synthesized netlist of its RTL,
# which equiv-synth proves against the RTL, and the spares that it took are
# named to the spare check.
ifeq ($(strip $(ECO)),$(ECO4_NAME))
SCAN_CHAINS_REPORT = $(ECO4_BASE_BUILD)/$(DESIGN)/pnr/reports/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt
EQUIV_ROUTED_GOLDEN = $(SYNTH_NETLIST)
EQUIV_ROUTED_PREREQUISITES = equiv-synth
SPARES_USED = $(ECO4_BUILD)/round/spares.used.txt
# The two netlists come from two syntheses, whose registers can be paired
# only from reset; on a trial of the ECO a search that found a difference
# took 18 minutes
EQUIV_RESETS = rst_n=0 s_axi_aresetn=0 jtag_trst_n=0
EQUIV_WALL_S = 3600
endif

# Hand-off views
HANDOFF_DIR = build/handoff_$(ECO)
HANDOFF_SIGNOFF_DIR = build/signoff/whole_$(ECO)
HANDOFF_EM_FAST_DIR = build/signoff/em_fast_$(ECO)
HANDOFF_EM_SLOW_DIR = build/signoff/em_slow_$(ECO)
HANDOFF_DB = $(SWITCH_RESULTS)/6_final.odb
HANDOFF_GDS = $(SWITCH_RESULTS)/6_final_fill.gds
HANDOFF_DEF = $(SWITCH_FINAL)/$(DESIGN).def

endif
