# RELEASE 1.2 ECO
# The selection number in the summary beat, made on release 1.1's final
# database. The released RTL and bench stay as they are, and the patches in
# eco/eco1 are applied to copies under build/eco1.
ECO := eco1
ECO_DIR := build/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_$(ECO).json"))["files"]))')

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/sources.done

$(ECO_DIR)/sources.sum: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv)) tb/$(TOP)_tb.sv $(ECO_PATCHES)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sum
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/tb
	cp -r rtl $(ECO_DIR)/rtl
	cp tb/$(TOP)_tb.sv $(ECO_DIR)/tb/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(ECO_RTL): $(ECO_DIR)/sources.done

# ECO SYNTHESIS
# The patched RTL is synthesized whole, as the netlist that the ECO's layout is
# compared with, and the new unit alone, whose cells the ECO stage inserts.
ECO_LEVEL := $(TOP)_$(ECO)
ECO_LEVEL_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_UNIT := csi_selection_number
ECO_UNIT_DIR := $(ECO_LEVEL_DIR)/unit
.PHONY: synth-eco
synth-eco: $(ECO_LEVEL_DIR)/1_synth.v $(ECO_UNIT_DIR)/1_synth.v

$(ECO_LEVEL_DIR)/synth.sum: $(ALL_LIB_FILES) $(ECO_DIR)/sources.done FORCE
	@$(STAMP) $@ $(ECO_RTL) flow/synth.tcl flow/abc.script flow/asap7.mk flow/settings/$(TOP).tcl#SYNTHESIS -- "$(TOOLS)"

$(ECO_LEVEL_DIR)/1_synth.v: $(ECO_LEVEL_DIR)/synth.sum
	DESIGN=$(TOP) RTL_FILES="$(ECO_RTL)" BLACKBOXES="$(LANE)" SETTINGS=flow/settings/$(TOP).tcl \
	  OUT_DIR=$(ECO_LEVEL_DIR) REPORT_DIR=$(ECO_LEVEL_DIR)/reports \
	  flow/run.sh $(ECO_LEVEL_DIR)/logs/1_synth.log yosys -c flow/synth.tcl

$(ECO_UNIT_DIR)/synth.sum: $(ALL_LIB_FILES) $(ECO_DIR)/sources.done FORCE
	@$(STAMP) $@ $(ECO_DIR)/rtl/$(ECO_UNIT).sv flow/synth.tcl flow/abc.script flow/asap7.mk \
	  flow/settings/$(TOP).tcl#SYNTHESIS -- "$(TOOLS)"

$(ECO_UNIT_DIR)/1_synth.v: $(ECO_UNIT_DIR)/synth.sum
	DESIGN=$(ECO_UNIT) RTL_FILES="$(ECO_DIR)/rtl/$(ECO_UNIT).sv" BLACKBOXES="" SETTINGS=flow/settings/$(TOP).tcl \
	  OUT_DIR=$(ECO_UNIT_DIR) REPORT_DIR=$(ECO_UNIT_DIR)/reports \
	  flow/run.sh $(ECO_UNIT_DIR)/logs/1_synth.log yosys -c flow/synth.tcl

# ECO STAGE
# flow/eco1_stage.py inserts the unit's cells into release 1.1's final
# database, legalizes them around the locked released cells, repairs only the
# new cells and routes incrementally. A run that stops on DRT-1231 lists the
# nets of the pins without access point in eco1.access_nets and is run again,
# up to ECO_RUNS times.
ECO_RELEASE_DB := $(TOP_DIR)/6_final.odb
ECO_SETTINGS ?= flow/settings/$(ECO_LEVEL).tcl
ECO_ENV := $(TOP_ENV) LEVEL_DIR=$(ECO_LEVEL_DIR) ECO_SETTINGS=$(ECO_SETTINGS) \
  ECO_UNIT_NETLIST=$(ECO_UNIT_DIR)/1_synth.v ECO_SYNTH=$(ECO_LEVEL_DIR)/1_synth.v \
  RELEASE_STITCH_LOG=$(TOP_DIR)/logs/3_2_stitch.log
.PHONY: eco-top-eco1
eco-top-eco1: $(ECO_LEVEL_DIR)/6_final.odb

$(ECO_LEVEL_DIR)/eco.sum: $(ECO_RELEASE_DB) $(ECO_LEVEL_DIR)/1_synth.v $(ECO_UNIT_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_DIR)/logs/3_2_stitch.log $(TOP_SDC) $(TOP_SCRIPTS) flow/eco1_stage.py \
	  flow/route_grid.tcl $(ECO_SETTINGS) flow/settings/$(TOP).tcl#PLACEMENT \
	  flow/settings/$(TOP).tcl#ROUTING flow/settings/$(TOP).tcl#DETAILED\ ROUTE -- "$(TOOLS)" "$(ECO_ENV)"

$(ECO_LEVEL_DIR)/7_eco.odb: THREADS = $(call threads,$(ECO_LEVEL),eco1)
$(ECO_LEVEL_DIR)/7_eco.odb: $(ECO_LEVEL_DIR)/eco.sum
	rm -f $(ECO_LEVEL_DIR)/eco1.access_nets
	touch $(ECO_LEVEL_DIR)/eco1.access_nets
	for run in $$(seq $(ECO_RUNS)); do \
	  listed=$$(wc -l < $(ECO_LEVEL_DIR)/eco1.access_nets); \
	  $(ECO_ENV) CLOCK_TREE_BUILT=1 INPUT=$(ECO_RELEASE_DB) OUTPUT=$@ \
	    flow/run.sh $(ECO_LEVEL_DIR)/logs/7_eco.log $(ODB_PYTHON) flow/eco1_stage.py && exit 0; \
	  cp $(ECO_LEVEL_DIR)/logs/7_eco.log $(ECO_LEVEL_DIR)/logs/7_eco.run$$run.log; \
	  [ $$(wc -l < $(ECO_LEVEL_DIR)/eco1.access_nets) -gt $$listed ] || exit 1; \
	done; exit 1

# ECO FINAL
ECO_FINAL := $(ECO_LEVEL_DIR)/6_final.odb $(ECO_LEVEL_DIR)/6_final.gds
.PHONY: final-top-eco1
final-top-eco1: $(ECO_FINAL)

$(ECO_LEVEL_DIR)/final.sum: $(ECO_LEVEL_DIR)/7_eco.odb $(LANE_DIR)/6_final.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SCRIPTS) flow/final.tcl flow/gds.py flow/report.tcl -- \
	  "$(TOOLS)" "$(ECO_ENV)" "$(LANE_ENV)"

$(ECO_FINAL): THREADS = $(call threads,$(ECO_LEVEL),eco1)
$(ECO_FINAL) &: $(ECO_LEVEL_DIR)/final.sum
	$(ECO_ENV) CLOCK_TREE_BUILT=1 INPUT=$(ECO_LEVEL_DIR)/7_eco.odb \
	  flow/run.sh $(ECO_LEVEL_DIR)/logs/6_final.log $(OPENROAD) flow/final.tcl
	$(ECO_ENV) KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" BLOCK_GDS=$(LANE_DIR)/6_final.gds \
	  flow/run.sh $(ECO_LEVEL_DIR)/logs/6_gds.log $(PYTHON_EXE) flow/gds.py $(ECO_LEVEL_DIR)/6_final.def $(ECO_LEVEL_DIR)/6_final.gds

# ECO OWN CHECKS
# The release's own checks, run again on the ECO's layout. The scan shift
# check reads the chain lengths that the ECO stage recorded.
ECO_CHECK_DIR := $(CHECK_DIR)/$(ECO)
.PHONY: checks-eco1 check-timing-eco1 check-layout-eco1 check-scan-eco1 check-xprop-eco1
checks-eco1: check-timing-eco1 check-layout-eco1 check-scan-eco1 check-xprop-eco1

check-timing-eco1: $(ECO_FINAL) $(LANE_VIEWS) $(ALL_LIB_FILES)
	$(PYTHON_EXE) scripts/flat_timing.py --free shift=test_mode --netlist $(ECO_LEVEL_DIR)/6_final.v \
	  --spef $(ECO_LEVEL_DIR)/6_final.spef --out $(ECO_CHECK_DIR)/timing

check-layout-eco1: $(ECO_FINAL) $(LANE_VIEWS)
	openroad -no_init -python -exit scripts/check_layout.py $(ECO_LEVEL_DIR)/6_final.odb $(ECO_CHECK_DIR)/layout_$(TOP) \
	  $(TOP_DIR)/2_floorplan.odb

check-scan-eco1: $(ECO_FINAL) $(LANE_VIEWS) $(TT_LIB_FILES)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(ECO_LEVEL_DIR)/6_final.v --lane-netlist $(LANE_DIR)/6_final.v \
	  --stitch-log $(ECO_LEVEL_DIR)/eco1_chains.log --out $(ECO_CHECK_DIR)/scan_$(TOP)

check-xprop-eco1: $(ECO_DIR)/sources.done
	$(PYTHON_EXE) scripts/xprop_sim.py --design designs/$(ECO_LEVEL).json --out $(ECO_CHECK_DIR)/xprop

# PICTURE
# The ECO's new cells and rerouted nets over the unit picture of its layout
$(ECO_LEVEL_DIR)/6_final.eco1.png: $(ECO_LEVEL_DIR)/6_final.units.png flow/eco_picture.py
	$(ODB_PYTHON) flow/eco_picture.py $(ECO_LEVEL_DIR)/6_final.odb $(ECO_LEVEL_DIR)/eco1_changes.txt $< $@ 1.2

# PROOF
# The selection number wraps at 65,536, far beyond a bench run, so its unit is
# proved on its own. SBY returns nonzero on a failed or undecided proof, and the
# status file must also read PASS.
ECO_PROOF_DIR := $(ECO_DIR)/formal

.PHONY: eco-proof
eco-proof: $(ECO_DIR)/sources.done
	rm -rf $(ECO_PROOF_DIR)
	mkdir -p $(ECO_PROOF_DIR)
	cp eco/$(ECO)/formal/selection_number.sby eco/$(ECO)/formal/selection_number_check.sv \
	  $(ECO_DIR)/rtl/csi_selection_number.sv $(ECO_PROOF_DIR)/
	cd $(ECO_PROOF_DIR) && sby -f selection_number.sby
	grep -q '^PASS ' $(ECO_PROOF_DIR)/selection_number/status
