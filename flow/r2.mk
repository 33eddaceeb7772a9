# RELEASE 2.0
# A new layout of release 1.2's RTL (the released RTL with eco/eco1's patch) at
# the same outline, pins, macro row, lane placement and grid, with the core
# clock tree designed again. The top's rules run in a make of their own, with
# release 2.0's settings, folder, sources and stage scripts on its command
# line. The released rules, settings and scripts stay as they are.
R2 := r2
R2_LEVEL := $(TOP)_$(R2)
R2_DIR := $(BUILD)/$(R2_LEVEL)
R2_MAKE := $(MAKE) --no-print-directory TOP_LEVEL=$(R2_LEVEL) TOP_DIR=$(R2_DIR) TOP_RTL="$(ECO_RTL)" \
  TOP_TREE_SCRIPTS="flow/top_tree_r2.tcl flow/clock_procs.tcl flow/clock_trunk.tcl flow/scan_order.tcl" \
  TOP_ECO_SCRIPTS="flow/top_eco_r2.tcl flow/top_eco.tcl" TOP_GRID_INPUT=$(BUILD)/$(TOP)_r2/5_1_power.odb

# STAGES
R2_STAGES := synth-top gpl-top place-top tree-top cts-top grt-top route-top eco-top power-top grid-top final-top
.PHONY: $(addsuffix -$(R2),$(R2_STAGES)) tree-top cts-top grt-top power-top
tree-top: $(TOP_DIR)/4_1_tree.odb
cts-top: $(TOP_DIR)/4_cts.odb
grt-top: $(TOP_DIR)/5_grt.odb

# The lane's views are made here, so that no two makes write them at once.
$(addsuffix -$(R2),$(R2_STAGES)): %-$(R2): $(ECO_DIR)/sources.done $(LANE_VIEWS)
	$(R2_MAKE) $*

# POWER STAGE
# The threshold-voltage recovery runs on the ECO stage's database and its
# extraction, in a session of its own, between the ECO and grid stages. The
# stage fails if any routed net's wire differs from the ECO stage's.
ifneq ($(TOP_LEVEL),$(TOP))
power-top: $(TOP_DIR)/5_1_power.odb

$(TOP_DIR)/power.sum: $(TOP_DIR)/5_1_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) flow/top_power_r2.tcl flow/power_recovery.tcl scripts/wire_compare.py \
	  $(call top_section,ECO) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/5_1_power.odb: THREADS = $(call threads,$(TOP_LEVEL),eco)
$(TOP_DIR)/5_1_power.odb: $(TOP_DIR)/power.sum
	$(TOP_ENV) CLOCK_TREE_BUILT=1 INPUT=$(TOP_DIR)/5_1_eco.odb flow/run.sh $(TOP_DIR)/logs/5_1_power.log $(OPENROAD) flow/top_power_r2.tcl
	flow/run.sh $(TOP_DIR)/logs/5_1_power_wires.log $(ODB_PYTHON) scripts/wire_compare.py $(TOP_DIR)/5_1_eco.odb $@ \
	  || { rm -f $@; exit 1; }
endif

# SIGN-OFF
# The lane is judged while the top is built, since the top's run reads its
# verdict.
.PHONY: signoff-$(R2) signoff-$(TOP)-$(R2)
signoff-$(R2):
	status=0; \
	$(MAKE) -k -j2 signoff-$(TOP)-$(R2) || status=1; \
	$(MAKE) -k -j2 checks-$(R2) || status=1; \
	exit $$status

signoff-$(TOP)-$(R2): signoff-$(LANE) final-top-$(R2)
	signoff run signoff/$(R2_LEVEL).toml $(SIGNOFF_ARGS)

# OWN CHECKS
R2_FINAL := $(R2_DIR)/6_final.odb
R2_CHECK_DIR := $(CHECK_DIR)/$(R2)
.PHONY: checks-$(R2) check-timing-$(R2) check-layout-$(R2) check-scan-$(R2) check-xprop-$(R2)
checks-$(R2): check-timing-$(R2) check-layout-$(R2) check-scan-$(R2) check-xprop-$(R2)

check-timing-$(R2): final-top-$(R2) $(LANE_VIEWS) $(ALL_LIB_FILES)
	$(PYTHON_EXE) scripts/flat_timing.py --free shift=test_mode --netlist $(R2_DIR)/6_final.v \
	  --spef $(R2_DIR)/6_final.spef --out $(R2_CHECK_DIR)/timing

check-layout-$(R2): final-top-$(R2) $(LANE_VIEWS)
	openroad -no_init -python -exit scripts/check_layout.py $(R2_FINAL) $(R2_CHECK_DIR)/layout_$(TOP) $(R2_DIR)/2_floorplan.odb

# The tree stage orders the chains again and records them in its log.
check-scan-$(R2): final-top-$(R2) $(LANE_VIEWS) $(TT_LIB_FILES)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(R2_DIR)/6_final.v --lane-netlist $(LANE_DIR)/6_final.v \
	  --stitch-log $(R2_DIR)/logs/4_1_tree.log --out $(R2_CHECK_DIR)/scan_$(TOP)

check-xprop-$(R2): $(ECO_DIR)/sources.done
	$(PYTHON_EXE) scripts/xprop_sim.py --design designs/$(ECO_LEVEL).json --out $(R2_CHECK_DIR)/xprop

# HAND-OFF
# Release 2.0's top keeps the module name whistler_csi, so its views carry the
# release's file names in a folder of their own.
.PHONY: handoff-$(R2)
handoff-$(R2):
	$(MAKE) --no-print-directory HANDOFF_DIR=build/handoff_$(R2) HANDOFF_TOP_DIR=$(R2_DIR) \
	  HANDOFF_CLOCK_RECORD=runs/$(R2_LEVEL)_macro_clock.rst \
	  HANDOFF_TITLE="Whistler-CSI release 2.0 hand-off views, written by make handoff-$(R2)" \
	  build/handoff_$(R2)/manifest.txt
