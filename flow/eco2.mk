# RELEASE 2.1 ECO
# The repair of the two transfers between the ring and the core, made on
# release 2.0's final database. The released RTL and bench and release 1.2's
# patches stay as they are: the sources under build/eco2 are the released
# files with eco/eco1's patches and then eco/eco2's applied.
ECO2 := eco2
ECO2_DIR := build/$(ECO2)
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch))
ECO2_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_$(ECO2).json"))["files"]))')

.PHONY: eco2-sources
eco2-sources: $(ECO2_DIR)/sources.done

$(ECO2_DIR)/sources.sum: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv)) tb/$(TOP)_tb.sv $(ECO2_PATCHES)

$(ECO2_DIR)/sources.done: $(ECO2_DIR)/sources.sum
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	mkdir -p $(ECO2_DIR)/tb
	cp -r rtl $(ECO2_DIR)/rtl
	cp tb/$(TOP)_tb.sv $(ECO2_DIR)/tb/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_DIR) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(ECO2_RTL): $(ECO2_DIR)/sources.done

# ECO SYNTHESIS
# The patched RTL is synthesized whole with release 2.0's settings, as the
# netlist that the ECO's layout is compared with.
ECO2_LEVEL := $(TOP)_$(ECO2)
ECO2_LEVEL_DIR := $(BUILD)/$(ECO2_LEVEL)
.PHONY: synth-eco2
synth-eco2: $(ECO2_LEVEL_DIR)/1_synth.v

$(ECO2_LEVEL_DIR)/synth.sum: $(ALL_LIB_FILES) $(ECO2_DIR)/sources.done FORCE
	@$(STAMP) $@ $(ECO2_RTL) flow/synth.tcl flow/abc.script flow/asap7.mk flow/settings/$(TOP).tcl#SYNTHESIS \
	  flow/settings/$(R2_LEVEL).tcl#SYNTHESIS -- "$(TOOLS)"

$(ECO2_LEVEL_DIR)/1_synth.v: $(ECO2_LEVEL_DIR)/synth.sum
	DESIGN=$(TOP) RTL_FILES="$(ECO2_RTL)" BLACKBOXES="$(LANE)" SETTINGS=flow/settings/$(R2_LEVEL).tcl \
	  OUT_DIR=$(ECO2_LEVEL_DIR) REPORT_DIR=$(ECO2_LEVEL_DIR)/reports \
	  flow/run.sh $(ECO2_LEVEL_DIR)/logs/1_synth.log yosys -c flow/synth.tcl

# The gates that the ECO stage adds are synthesized alone from
# eco/eco2/ring_transfer_gates.sv, a function of the released nets they read.
ECO2_UNIT := csi_ring_transfer_gates
ECO2_UNIT_SOURCE := eco/$(ECO2)/ring_transfer_gates.sv
ECO2_UNIT_DIR := $(ECO2_LEVEL_DIR)/unit
synth-eco2: $(ECO2_UNIT_DIR)/1_synth.v

$(ECO2_UNIT_DIR)/synth.sum: $(ALL_LIB_FILES) FORCE
	@$(STAMP) $@ $(ECO2_UNIT_SOURCE) flow/synth.tcl flow/abc.script flow/asap7.mk flow/settings/$(TOP).tcl#SYNTHESIS -- \
	  "$(TOOLS)"

$(ECO2_UNIT_DIR)/1_synth.v: $(ECO2_UNIT_DIR)/synth.sum
	DESIGN=$(ECO2_UNIT) RTL_FILES="$(ECO2_UNIT_SOURCE)" BLACKBOXES="" SETTINGS=flow/settings/$(TOP).tcl \
	  OUT_DIR=$(ECO2_UNIT_DIR) REPORT_DIR=$(ECO2_UNIT_DIR)/reports \
	  flow/run.sh $(ECO2_UNIT_DIR)/logs/1_synth.log yosys -c flow/synth.tcl

# ECO STAGE
# flow/eco2_stage.py adds the unit's gates to release 2.0's final database,
# moves the five pins that they drive onto them, removes the released gates
# left driving nothing, places the new gates in fill of their own threshold
# voltage and routes the changed nets again. A run that stops on DRT-1231
# lists the nets of the pins without access point in eco2.access_nets and is
# run again, up to ECO_RUNS times.
ECO2_RELEASE_DB := $(R2_DIR)/6_final.odb
ECO2_SETTINGS := flow/settings/$(ECO2_LEVEL).tcl
ECO2_ENV := $(TOP_ENV) SETTINGS=flow/settings/$(R2_LEVEL).tcl LEVEL_DIR=$(ECO2_LEVEL_DIR) \
  ECO_SETTINGS=$(ECO2_SETTINGS) ECO_UNIT_NETLIST=$(ECO2_UNIT_DIR)/1_synth.v
ECO2_FINAL := $(ECO2_LEVEL_DIR)/6_final.odb $(ECO2_LEVEL_DIR)/6_final.gds
.PHONY: eco-top-eco2 final-top-eco2
eco-top-eco2: final-top-r2 synth-eco2
	$(MAKE) --no-print-directory $(ECO2_LEVEL_DIR)/7_eco.odb

final-top-eco2: eco-top-eco2
	$(MAKE) --no-print-directory $(ECO2_FINAL)

$(ECO2_LEVEL_DIR)/eco.sum: $(ECO2_UNIT_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $(ECO2_RELEASE_DB) $< $(TOP_SDC) $(TOP_SCRIPTS) flow/eco2_stage.py flow/route_grid.tcl \
	  $(ECO2_SETTINGS) flow/settings/$(R2_LEVEL).tcl flow/settings/$(TOP).tcl -- "$(TOOLS)" "$(ECO2_ENV)"

$(ECO2_LEVEL_DIR)/7_eco.odb: THREADS = $(call threads,$(ECO2_LEVEL),eco2)
$(ECO2_LEVEL_DIR)/7_eco.odb: $(ECO2_LEVEL_DIR)/eco.sum
	rm -f $(ECO2_LEVEL_DIR)/eco2.access_nets
	touch $(ECO2_LEVEL_DIR)/eco2.access_nets
	for run in $$(seq $(ECO_RUNS)); do \
	  listed=$$(wc -l < $(ECO2_LEVEL_DIR)/eco2.access_nets); \
	  $(ECO2_ENV) CLOCK_TREE_BUILT=1 INPUT=$(ECO2_RELEASE_DB) OUTPUT=$@ \
	    flow/run.sh $(ECO2_LEVEL_DIR)/logs/7_eco.log $(ODB_PYTHON) flow/eco2_stage.py && exit 0; \
	  cp $(ECO2_LEVEL_DIR)/logs/7_eco.log $(ECO2_LEVEL_DIR)/logs/7_eco.run$$run.log; \
	  [ $$(wc -l < $(ECO2_LEVEL_DIR)/eco2.access_nets) -gt $$listed ] || exit 1; \
	done; exit 1

# ECO FINAL
$(ECO2_LEVEL_DIR)/final.sum: $(ECO2_LEVEL_DIR)/7_eco.odb $(LANE_DIR)/6_final.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SCRIPTS) flow/final.tcl flow/gds.py flow/report.tcl -- \
	  "$(TOOLS)" "$(ECO2_ENV)" "$(LANE_ENV)"

$(ECO2_FINAL): THREADS = $(call threads,$(ECO2_LEVEL),eco2)
$(ECO2_FINAL) &: $(ECO2_LEVEL_DIR)/final.sum
	$(ECO2_ENV) CLOCK_TREE_BUILT=1 INPUT=$(ECO2_LEVEL_DIR)/7_eco.odb \
	  flow/run.sh $(ECO2_LEVEL_DIR)/logs/6_final.log $(OPENROAD) flow/final.tcl
	$(ECO2_ENV) KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" BLOCK_GDS=$(LANE_DIR)/6_final.gds \
	  flow/run.sh $(ECO2_LEVEL_DIR)/logs/6_gds.log $(PYTHON_EXE) flow/gds.py $(ECO2_LEVEL_DIR)/6_final.def $(ECO2_LEVEL_DIR)/6_final.gds

# SIGN-OFF
# Release 2.1 is judged with the lane and release 2.0, whose final database it
# starts from. The lane is judged first, then release 2.0's top, then release
# 2.1's ECO stage is run and its top judged, one at a time: with the two tops'
# runs side by side, or release 2.0's run beside the ECO stage, a process was
# killed for memory on a machine of 47 GB. The own checks of both tops then
# run side by side.
.PHONY: signoff-$(ECO2) signoff-$(TOP)-$(ECO2)
signoff-$(ECO2):
	status=0; \
	$(MAKE) -k -j1 signoff-$(TOP)-$(R2) signoff-$(TOP)-$(ECO2) || status=1; \
	$(MAKE) -k -j2 checks-$(R2) checks-$(ECO2) || status=1; \
	exit $$status

signoff-$(TOP)-$(ECO2): signoff-$(LANE) final-top-$(ECO2)
	signoff run signoff/$(ECO2_LEVEL).toml $(SIGNOFF_ARGS)

# OWN CHECKS
# The ECO adds no flop, so the chains are release 2.0's.
ECO2_CHECK_DIR := $(CHECK_DIR)/$(ECO2)
.PHONY: checks-$(ECO2) check-timing-$(ECO2) check-layout-$(ECO2) check-scan-$(ECO2) check-xprop-$(ECO2)
checks-$(ECO2): check-timing-$(ECO2) check-layout-$(ECO2) check-scan-$(ECO2) check-xprop-$(ECO2)

check-timing-$(ECO2): final-top-$(ECO2) $(LANE_VIEWS) $(ALL_LIB_FILES)
	$(PYTHON_EXE) scripts/flat_timing.py --free shift=test_mode --netlist $(ECO2_LEVEL_DIR)/6_final.v \
	  --spef $(ECO2_LEVEL_DIR)/6_final.spef --out $(ECO2_CHECK_DIR)/timing

check-layout-$(ECO2): final-top-$(ECO2) $(LANE_VIEWS)
	openroad -no_init -python -exit scripts/check_layout.py $(ECO2_LEVEL_DIR)/6_final.odb $(ECO2_CHECK_DIR)/layout_$(TOP) \
	  $(R2_DIR)/2_floorplan.odb

check-scan-$(ECO2): final-top-$(ECO2) $(LANE_VIEWS) $(TT_LIB_FILES)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(ECO2_LEVEL_DIR)/6_final.v --lane-netlist $(LANE_DIR)/6_final.v \
	  --stitch-log $(R2_DIR)/logs/4_1_tree.log --out $(ECO2_CHECK_DIR)/scan_$(TOP)

check-xprop-$(ECO2): $(ECO2_DIR)/sources.done
	$(PYTHON_EXE) scripts/xprop_sim.py --design designs/$(ECO2_LEVEL).json --out $(ECO2_CHECK_DIR)/xprop

# PICTURE
# The ECO's new cells and rerouted nets over the unit picture of its layout
$(ECO2_LEVEL_DIR)/6_final.$(ECO2).png: $(ECO2_LEVEL_DIR)/6_final.units.png flow/eco_picture.py
	$(ODB_PYTHON) flow/eco_picture.py $(ECO2_LEVEL_DIR)/6_final.odb $(ECO2_LEVEL_DIR)/eco2_changes.txt $< $@ 2.1

# HAND-OFF
.PHONY: handoff-$(ECO2)
handoff-$(ECO2):
	$(MAKE) --no-print-directory HANDOFF_DIR=build/handoff_$(ECO2) HANDOFF_TOP_DIR=$(ECO2_LEVEL_DIR) \
	  HANDOFF_CLOCK_RECORD=runs/$(ECO2_LEVEL)_macro_clock.rst \
	  HANDOFF_TITLE="Whistler-CSI release 2.1 hand-off views, written by make handoff-$(ECO2)" \
	  build/handoff_$(ECO2)/manifest.txt
