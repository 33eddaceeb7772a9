SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
include flow/asap7.mk
-include flow/ci.mk

LANE := csi_mac_lane
TOP := whistler_csi
BUILD := build/flow
LANE_DIR := $(BUILD)/$(LANE)
TOP_DIR := $(BUILD)/$(TOP)
# A new layout of the top is built by these rules from its own settings, folder,
# sources and stage scripts (flow/r2.mk), and reads the released settings first.
TOP_LEVEL := $(TOP)
TOP_SETTINGS = flow/settings/$(TOP_LEVEL).tcl
top_section = $(if $(filter-out $(TOP),$(TOP_LEVEL)),flow/settings/$(TOP).tcl )$(TOP_SETTINGS)\#$(1)
TOP_TREE_SCRIPTS := flow/top_tree.tcl flow/clock_procs.tcl
TOP_ECO_SCRIPTS := flow/top_eco.tcl
LIB_DIR := $(BUILD)/lib
THREADS ?= 8
.DEFAULT_GOAL := place-top

LANE_RTL := rtl/$(LANE).sv
TOP_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
LANE_SDC ?= constraints/$(LANE).func.sdc
TOP_SDC ?= constraints/$(TOP).func.sdc

STAMP := $(PYTHON_EXE) flow/stamp.py
OPENROAD = openroad -no_init -exit -threads $(THREADS)
ODB_PYTHON = openroad -no_init -exit -threads $(THREADS) -python

# Each stage runs on the thread count that its level's settings give it, since
# placement and routing differ with the count.
threads = $(or $(shell sed -n 's/^set $(2)_threads \([0-9][0-9]*\)$$/\1/p' flow/settings/$(1).tcl),$(error flow/settings/$(1).tcl sets no $(2)_threads))
TOOLS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V)

# Kit views are unpacked once, outside the repository, for the tools that
# do not read compressed Liberty.
unpacked = $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(1))))
SS_LIB_FILES := $(call unpacked,$(SS_LIBS))
FF_LIB_FILES := $(call unpacked,$(FF_LIBS))
TT_LIB_FILES := $(call unpacked,$(TT_LIBS))
ALL_LIB_FILES := $(SS_LIB_FILES) $(FF_LIB_FILES) $(TT_LIB_FILES)

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS DONT_USE THREADS
export SS_LIBS := $(SS_LIB_FILES)
export FF_LIBS := $(FF_LIB_FILES)
export TT_LIBS := $(TT_LIB_FILES)
export MAP_LIBS := $(foreach lib,$(SS_LIB_FILES),$(if $(findstring _LVT_,$(lib)),$(lib)))
export SS_SEQ_LIB := $(LIB_DIR)/$(notdir $(SS_SEQ_LIB))
export LCU_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

.PHONY: FORCE synth-lane place-lane route-lane views-lane synth-top gpl-top place-top route-top eco-top grid-top power-sources final-top signoff
FORCE:

# LANE SYNTHESIS
synth-lane: $(LANE_DIR)/1_synth.v

$(LANE_DIR)/synth.sum: $(ALL_LIB_FILES) FORCE
	@$(STAMP) $@ $(LANE_RTL) flow/synth.tcl flow/abc.script flow/asap7.mk flow/settings/$(LANE).tcl#SYNTHESIS -- "$(TOOLS)"

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/synth.sum
	DESIGN=$(LANE) RTL_FILES="$(LANE_RTL)" BLACKBOXES="" SETTINGS=flow/settings/$(LANE).tcl \
	  OUT_DIR=$(LANE_DIR) REPORT_DIR=$(LANE_DIR)/reports \
	  flow/run.sh $(LANE_DIR)/logs/1_synth.log yosys -c flow/synth.tcl

# LANE FLOORPLAN
LANE_ENV := DESIGN=$(LANE) LEVEL_DIR=$(LANE_DIR) SETTINGS=flow/settings/$(LANE).tcl SDC=$(LANE_SDC) \
  BLOCK_LEFS= BLOCK_SS_LIBS= BLOCK_FF_LIBS= SCAN_CHAINS=1
LANE_SCRIPTS := flow/open.tcl flow/asap7.mk

$(LANE_DIR)/floorplan.sum: $(LANE_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_SCRIPTS) flow/scan.py flow/pins.py flow/lane_floorplan.tcl flow/lane_pdn.tcl \
	  flow/settings/$(LANE).pins flow/settings/$(LANE).tcl#FLOORPLAN -- "$(TOOLS)" "$(LANE_ENV)"

$(LANE_DIR)/2_floorplan.odb: THREADS = $(call threads,$(LANE),floorplan)
$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/floorplan.sum
	$(LANE_ENV) flow/run.sh $(LANE_DIR)/logs/2_1_scan.log $(ODB_PYTHON) flow/scan.py swap $(LANE_DIR)/1_synth.v $(LANE_DIR)/2_1_scan.odb
	$(LANE_ENV) INPUT=$(LANE_DIR)/2_1_scan.odb flow/run.sh $(LANE_DIR)/logs/2_2_core.log $(OPENROAD) flow/lane_floorplan.tcl
	$(LANE_ENV) flow/run.sh $(LANE_DIR)/logs/2_3_pins.log $(ODB_PYTHON) flow/pins.py $(LANE_DIR)/2_2_core.odb flow/settings/$(LANE).pins $(LANE_DIR)/2_3_pins.odb
	$(LANE_ENV) INPUT=$(LANE_DIR)/2_3_pins.odb flow/run.sh $(LANE_DIR)/logs/2_4_pdn.log $(OPENROAD) flow/lane_pdn.tcl

# LANE PLACEMENT
place-lane: $(LANE_DIR)/3_place.odb

$(LANE_DIR)/place.sum: $(LANE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_SCRIPTS) flow/gpl.tcl flow/scan.py flow/place.tcl flow/report.tcl \
	  flow/settings/$(LANE).tcl#PLACEMENT -- "$(TOOLS)" "$(LANE_ENV)"

$(LANE_DIR)/3_place.odb: THREADS = $(call threads,$(LANE),place)
$(LANE_DIR)/3_place.odb: $(LANE_DIR)/place.sum
	$(LANE_ENV) INPUT=$(LANE_DIR)/2_floorplan.odb flow/run.sh $(LANE_DIR)/logs/3_1_gpl.log $(OPENROAD) flow/gpl.tcl
	$(LANE_ENV) flow/run.sh $(LANE_DIR)/logs/3_2_stitch.log $(ODB_PYTHON) flow/scan.py stitch $(LANE_DIR)/3_1_gpl.odb $(LANE_DIR)/3_gpl.odb
	$(LANE_ENV) INPUT=$(LANE_DIR)/3_gpl.odb flow/run.sh $(LANE_DIR)/logs/3_3_place.log $(OPENROAD) flow/place.tcl

# LANE CLOCK TREE AND ROUTING
route-lane: $(LANE_DIR)/5_route.odb

$(LANE_DIR)/cts.sum: $(LANE_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_SCRIPTS) flow/cts.tcl flow/report.tcl \
	  flow/settings/$(LANE).tcl#PLACEMENT flow/settings/$(LANE).tcl#CLOCK\ TREE -- "$(TOOLS)" "$(LANE_ENV)"

$(LANE_DIR)/4_cts.odb: THREADS = $(call threads,$(LANE),cts)
$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/cts.sum
	$(LANE_ENV) INPUT=$(LANE_DIR)/3_place.odb flow/run.sh $(LANE_DIR)/logs/4_cts.log $(OPENROAD) flow/cts.tcl

$(LANE_DIR)/route.sum: $(LANE_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_SCRIPTS) flow/route.tcl flow/report.tcl \
	  flow/settings/$(LANE).tcl#PLACEMENT flow/settings/$(LANE).tcl#ROUTING -- "$(TOOLS)" "$(LANE_ENV)"

$(LANE_DIR)/5_route.odb: THREADS = $(call threads,$(LANE),route)
$(LANE_DIR)/5_route.odb: $(LANE_DIR)/route.sum
	$(LANE_ENV) CLOCK_TREE_BUILT=1 INPUT=$(LANE_DIR)/4_cts.odb flow/run.sh $(LANE_DIR)/logs/5_route.log $(OPENROAD) flow/route.tcl

# LANE VIEWS
LANE_VIEWS := $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.gds $(LANE_DIR)/$(LANE).lef \
  $(foreach corner,SS FF TT,$(LANE_DIR)/$(LANE)_$(corner).lib)
views-lane: $(LANE_VIEWS)

$(LANE_DIR)/final.sum: $(LANE_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_SCRIPTS) flow/final.tcl flow/views.tcl flow/gds.py flow/report.tcl -- "$(TOOLS)" "$(LANE_ENV)"

$(LANE_VIEWS): THREADS = $(call threads,$(LANE),route)
$(LANE_VIEWS) &: $(LANE_DIR)/final.sum
	$(LANE_ENV) CLOCK_TREE_BUILT=1 INPUT=$(LANE_DIR)/5_route.odb flow/run.sh $(LANE_DIR)/logs/6_final.log $(OPENROAD) flow/final.tcl
	$(LANE_ENV) KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  flow/run.sh $(LANE_DIR)/logs/6_gds.log $(PYTHON_EXE) flow/gds.py $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.gds
	for corner in SS FF TT; do \
	  $(LANE_ENV) VIEW_CORNER=$$corner flow/run.sh $(LANE_DIR)/logs/6_views_$$corner.log $(OPENROAD) flow/views.tcl; \
	done

# TOP SYNTHESIS
synth-top: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/synth.sum: $(ALL_LIB_FILES) FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/synth.tcl flow/abc.script flow/asap7.mk $(call top_section,SYNTHESIS) -- "$(TOOLS)"

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.sum
	DESIGN=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(LANE)" SETTINGS=$(TOP_SETTINGS) \
	  OUT_DIR=$(TOP_DIR) REPORT_DIR=$(TOP_DIR)/reports \
	  flow/run.sh $(TOP_DIR)/logs/1_synth.log yosys -c flow/synth.tcl

# TOP FLOORPLAN
BLOCK_VIEWS := $(LANE_DIR)/$(LANE).lef $(LANE_DIR)/$(LANE)_SS.lib $(LANE_DIR)/$(LANE)_FF.lib
TOP_ENV := DESIGN=$(TOP) LEVEL_DIR=$(TOP_DIR) SETTINGS=$(TOP_SETTINGS) SDC=$(TOP_SDC) \
  BLOCK_LEFS=$(LANE_DIR)/$(LANE).lef BLOCK_SS_LIBS=$(LANE_DIR)/$(LANE)_SS.lib BLOCK_FF_LIBS=$(LANE_DIR)/$(LANE)_FF.lib \
  SCAN_CHAINS=16 SCAN_MAIN_CLOCK=core_clk BLOCK_SCAN_FLOPS=$$(grep -c SDFH $(LANE_DIR)/6_final.v) \
  SCAN_FIRST_STAGES='*stage1*'
TOP_SCRIPTS := flow/open.tcl flow/asap7.mk $(BLOCK_VIEWS)

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/1_synth.v $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) flow/scan.py flow/pins.py flow/macros.py flow/top_floorplan.tcl \
	  flow/top_pdn.tcl flow/settings/$(TOP).pins $(call top_section,FLOORPLAN) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/2_floorplan.odb: THREADS = $(call threads,$(TOP_LEVEL),floorplan)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(TOP_ENV) flow/run.sh $(TOP_DIR)/logs/2_1_scan.log $(ODB_PYTHON) flow/scan.py swap $(TOP_DIR)/1_synth.v $(TOP_DIR)/2_1_scan.odb
	$(TOP_ENV) INPUT=$(TOP_DIR)/2_1_scan.odb flow/run.sh $(TOP_DIR)/logs/2_2_core.log $(OPENROAD) flow/top_floorplan.tcl
	$(TOP_ENV) flow/run.sh $(TOP_DIR)/logs/2_3_macros.log $(ODB_PYTHON) flow/macros.py $(TOP_DIR)/2_2_core.odb flow/settings/$(TOP).tcl $(TOP_DIR)/2_3_macros.odb
	$(TOP_ENV) flow/run.sh $(TOP_DIR)/logs/2_4_pins.log $(ODB_PYTHON) flow/pins.py $(TOP_DIR)/2_3_macros.odb flow/settings/$(TOP).pins $(TOP_DIR)/2_4_pins.odb
	$(TOP_ENV) INPUT=$(TOP_DIR)/2_4_pins.odb flow/run.sh $(TOP_DIR)/logs/2_5_pdn.log $(OPENROAD) flow/top_pdn.tcl

# TOP PLACEMENT
gpl-top: $(TOP_DIR)/3_gpl.odb
place-top: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/gpl.sum: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) flow/gpl.tcl flow/scan.py $(call top_section,PLACEMENT) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/3_gpl.odb: THREADS = $(call threads,$(TOP_LEVEL),place)
$(TOP_DIR)/3_gpl.odb: $(TOP_DIR)/gpl.sum
	$(TOP_ENV) INPUT=$(TOP_DIR)/2_floorplan.odb flow/run.sh $(TOP_DIR)/logs/3_1_gpl.log $(OPENROAD) flow/gpl.tcl
	$(TOP_ENV) flow/run.sh $(TOP_DIR)/logs/3_2_stitch.log $(ODB_PYTHON) flow/scan.py stitch $(TOP_DIR)/3_1_gpl.odb $(TOP_DIR)/3_gpl.odb

$(TOP_DIR)/place.sum: $(TOP_DIR)/3_gpl.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) flow/place.tcl flow/report.tcl $(call top_section,PLACEMENT) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/3_place.odb: THREADS = $(call threads,$(TOP_LEVEL),place)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sum
	$(TOP_ENV) INPUT=$(TOP_DIR)/3_gpl.odb flow/run.sh $(TOP_DIR)/logs/3_3_place.log $(OPENROAD) flow/place.tcl

# TOP CLOCK TREE AND ROUTING
route-top: $(TOP_DIR)/5_route.odb

$(TOP_DIR)/tree.sum: $(TOP_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_TREE_SCRIPTS) \
	  $(call top_section,PLACEMENT) $(call top_section,CLOCK\ TREE) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/4_1_tree.odb: THREADS = $(call threads,$(TOP_LEVEL),tree)
$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/tree.sum
	$(TOP_ENV) INPUT=$(TOP_DIR)/3_place.odb flow/run.sh $(TOP_DIR)/logs/4_1_tree.log $(OPENROAD) $(firstword $(TOP_TREE_SCRIPTS))

$(TOP_DIR)/cts.sum: $(TOP_DIR)/4_1_tree.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) flow/top_cts.tcl flow/clock_procs.tcl flow/report.tcl \
	  $(call top_section,PLACEMENT) $(call top_section,CLOCK\ TREE) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/4_cts.odb: THREADS = $(call threads,$(TOP_LEVEL),tree)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sum
	$(TOP_ENV) INPUT=$(TOP_DIR)/4_1_tree.odb flow/run.sh $(TOP_DIR)/logs/4_cts.log $(OPENROAD) flow/top_cts.tcl

$(TOP_DIR)/grt.sum: $(TOP_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) flow/top_grt.tcl flow/clock_procs.tcl flow/report.tcl \
	  $(call top_section,PLACEMENT) $(call top_section,ROUTING) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/5_grt.odb: THREADS = $(call threads,$(TOP_LEVEL),grt)
$(TOP_DIR)/5_grt.odb: $(TOP_DIR)/grt.sum
	$(TOP_ENV) CLOCK_TREE_BUILT=1 INPUT=$(TOP_DIR)/4_cts.odb flow/run.sh $(TOP_DIR)/logs/5_grt.log $(OPENROAD) flow/top_grt.tcl

$(TOP_DIR)/route.sum: $(TOP_DIR)/5_grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_SCRIPTS) flow/top_route.tcl flow/route_grid.tcl \
	  $(call top_section,PLACEMENT) $(call top_section,ROUTING) $(call top_section,DETAILED\ ROUTE) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/5_route.odb: THREADS = $(call threads,$(TOP_LEVEL),route)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.sum
	$(TOP_ENV) CLOCK_TREE_BUILT=1 INPUT=$(TOP_DIR)/5_grt.odb flow/run.sh $(TOP_DIR)/logs/5_route.log $(OPENROAD) flow/top_route.tcl

# TOP ECO
# The routed layout is extracted in a session of its own, and the ECO stage
# repairs slew, setup and hold on those wires, legalizes the new and changed
# cells and routes again, with the nets of the detailed router's last
# violations.
eco-top: $(TOP_DIR)/5_1_eco.odb

$(TOP_DIR)/eco.sum: $(TOP_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SCRIPTS) flow/top_extract.tcl $(TOP_ECO_SCRIPTS) flow/route_grid.tcl flow/report.tcl \
	  $(call top_section,PLACEMENT) $(call top_section,ROUTING) $(call top_section,DETAILED\ ROUTE) \
	  $(call top_section,ECO) -- "$(TOOLS)" "$(TOP_ENV)"

# A run that stops on DRT-1231 lists the nets of the pins without access point
# in 5_1_eco.access_nets and is run again, up to ECO_RUNS times; a run that
# stops for any other reason, or lists no new net, fails the stage.
ECO_RUNS ?= 6
$(TOP_DIR)/5_1_eco.odb: THREADS = $(call threads,$(TOP_LEVEL),eco)
$(TOP_DIR)/5_1_eco.odb: $(TOP_DIR)/eco.sum
	$(TOP_ENV) CLOCK_TREE_BUILT=1 INPUT=$(TOP_DIR)/5_route.odb flow/run.sh $(TOP_DIR)/logs/5_1_extract.log $(OPENROAD) flow/top_extract.tcl
	rm -f $(TOP_DIR)/5_1_eco.access_nets
	touch $(TOP_DIR)/5_1_eco.access_nets
	for run in $$(seq $(ECO_RUNS)); do \
	  listed=$$(wc -l < $(TOP_DIR)/5_1_eco.access_nets); \
	  $(TOP_ENV) CLOCK_TREE_BUILT=1 INPUT=$(TOP_DIR)/5_route.odb \
	    flow/run.sh $(TOP_DIR)/logs/5_1_eco.log $(OPENROAD) $(firstword $(TOP_ECO_SCRIPTS)) && exit 0; \
	  cp $(TOP_DIR)/logs/5_1_eco.log $(TOP_DIR)/logs/5_1_eco.run$$run.log; \
	  [ $$(wc -l < $(TOP_DIR)/5_1_eco.access_nets) -gt $$listed ] || exit 1; \
	done; exit 1

# TOP GRID ECO
# The M8 and M9 meshes are drawn again, denser and wider, on the ECO stage's
# database; signals end at M7, so no signal wire changes.
TOP_GRID_INPUT ?= $(TOP_DIR)/5_1_eco.odb
grid-top: $(TOP_DIR)/5_2_grid.odb

$(TOP_DIR)/grid.sum: $(TOP_GRID_INPUT) FORCE
	@$(STAMP) $@ $< $(TOP_SCRIPTS) flow/top_grid.tcl $(call top_section,GRID\ ECO) -- "$(TOOLS)" "$(TOP_ENV)"

$(TOP_DIR)/5_2_grid.odb: THREADS = $(call threads,$(TOP_LEVEL),grid)
$(TOP_DIR)/5_2_grid.odb: $(TOP_DIR)/grid.sum
	$(TOP_ENV) CLOCK_TREE_BUILT=1 INPUT=$(TOP_GRID_INPUT) flow/run.sh $(TOP_DIR)/logs/5_2_grid.log $(OPENROAD) flow/top_grid.tcl

# TOP FINAL
TOP_ROUTED ?= $(TOP_DIR)/5_2_grid.odb
TOP_FINAL := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
final-top: $(TOP_FINAL)

$(TOP_DIR)/final.sum: $(TOP_ROUTED) $(LANE_DIR)/6_final.gds FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SCRIPTS) flow/final.tcl flow/gds.py flow/report.tcl -- "$(TOOLS)" "$(TOP_ENV)" "$(LANE_ENV)"

$(TOP_FINAL): THREADS = $(call threads,$(TOP_LEVEL),grid)
$(TOP_FINAL) &: $(TOP_DIR)/final.sum
	$(TOP_ENV) CLOCK_TREE_BUILT=1 INPUT=$(TOP_ROUTED) flow/run.sh $(TOP_DIR)/logs/6_final.log $(OPENROAD) flow/final.tcl
	$(TOP_ENV) KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" BLOCK_GDS=$(LANE_DIR)/6_final.gds \
	  flow/run.sh $(TOP_DIR)/logs/6_gds.log $(PYTHON_EXE) flow/gds.py $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds

# BUMPS
# The source points of the top's IR-drop analysis lie on the M9 straps under
# each bump, so they are written again whenever the grid stage changes the
# straps; the file is committed with its generator's name.
power-sources: $(TOP_DIR)/5_2_grid.odb
	$(ODB_PYTHON) scripts/power_sources.py $< signoff/$(TOP).power.toml

# PICTURES
%.png: %.odb
	$(ODB_PYTHON) flow/picture_boxes.py $< $*.boxes > /dev/null
	$(PYTHON_EXE) flow/picture.py $*.boxes $@

# The units, SRAMs, lanes and channels of a placed or routed database, for
# example make build/flow/whistler_csi/6_final.units.png
%.units.png: %.odb
	$(ODB_PYTHON) flow/unit_picture.py $< $@

# The core clock tree's upper levels over the unit picture, for example
# make build/flow/whistler_csi_r2/6_final.tree.png
%.tree.png: %.odb %.units.png
	$(ODB_PYTHON) flow/tree_picture.py $^ $@
.PRECIOUS: %.units.png

# The routing layers of a GDS, for example make build/flow/whistler_csi/6_final.route.png
%.route.png: %.gds
	$(PYTHON_EXE) flow/gds_picture.py $< $@ 1500

# SIGNOFF
# Release 2.1 is the release: make signoff rebuilds the lane and release 2.0's
# top from their sources, makes release 2.1's ECO on release 2.0's final
# database, judges all three and runs both tops' own checks (make
# signoff-eco2, flow/eco2.mk). Release 2.0 alone stays as make signoff-r2
# (flow/r2.mk).
#
# Release 1.2 stays buildable as make signoff-1.2. Every level is rebuilt from
# its sources, the lane first, since the top reads its views, and release
# 1.2's ECO on the top's final database. Each top's run reads the lane's
# verdict, so the lane is judged first, and the release's top is judged while
# the ECO stage runs. The project's own checks run on both top layouts even
# when a sign-off run fails, and make fails if any of them did. After a change
# that moves the recorded figures, SIGNOFF_ARGS=--record writes them to
# runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_RUNS := signoff-$(LANE) signoff-$(TOP) signoff-$(TOP)-eco1
.PHONY: $(SIGNOFF_RUNS) signoff-1.2
signoff:
	$(MAKE) --no-print-directory signoff-eco2

signoff-1.2:
	status=0; \
	$(MAKE) -k -j3 $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) -k -j2 checks checks-eco1 || status=1; \
	exit $$status

signoff-$(LANE): views-lane
	signoff run signoff/$(LANE).toml $(SIGNOFF_ARGS)

signoff-$(TOP): signoff-$(LANE) final-top
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)

signoff-$(TOP)-eco1: signoff-$(LANE) final-top-eco1
	signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_ARGS)

# OWN CHECKS
# What the sign-off command does not measure, read from each level's final
# netlist, parasitics and database.
CHECK_DIR := build/checks
.PHONY: checks check-timing check-layout check-scan check-xprop selftest

checks: check-timing check-layout check-scan check-xprop

check-timing: $(TOP_FINAL) $(LANE_VIEWS) $(ALL_LIB_FILES)
	$(PYTHON_EXE) scripts/flat_timing.py --free shift=test_mode --out $(CHECK_DIR)/timing

check-layout: $(TOP_FINAL) $(LANE_VIEWS)
	openroad -no_init -python -exit scripts/check_layout.py $(LANE_DIR)/6_final.odb $(CHECK_DIR)/layout_$(LANE)
	openroad -no_init -python -exit scripts/check_layout.py $(TOP_DIR)/6_final.odb $(CHECK_DIR)/layout_$(TOP)

check-scan: $(TOP_FINAL) $(LANE_VIEWS) $(TT_LIB_FILES)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(TOP_DIR)/6_final.v --lane-netlist $(LANE_DIR)/6_final.v \
	  --stitch-log $(TOP_DIR)/logs/3_2_stitch.log --out $(CHECK_DIR)/scan_$(TOP)

check-xprop:
	$(PYTHON_EXE) scripts/xprop_sim.py --out $(CHECK_DIR)/xprop

# Each check once more on inputs broken on purpose, which it must refuse.
selftest: $(LANE_VIEWS) $(ALL_LIB_FILES)
	$(PYTHON_EXE) tests/checks/flat_timing_test.py
	tests/checks/layout_test.sh $(CHECK_DIR)/selftest_layout
	$(PYTHON_EXE) tests/checks/scan_shift_selftest.py
	$(PYTHON_EXE) tests/checks/xprop_selftest.py

# REPORTS
# A saved database is reported again, for example make report-top STAGE=3_place.
STAGE ?= 3_place
.PHONY: report-lane report-top
report-lane:
	$(LANE_ENV) INPUT=$(LANE_DIR)/$(STAGE).odb STAGE=$(STAGE) flow/run.sh $(LANE_DIR)/logs/report_$(STAGE).log \
	  $(OPENROAD) flow/reopen.tcl

report-top:
	$(TOP_ENV) INPUT=$(TOP_DIR)/$(STAGE).odb STAGE=$(STAGE) flow/run.sh $(TOP_DIR)/logs/report_$(STAGE).log \
	  $(OPENROAD) flow/reopen.tcl

# MODEL
.PHONY: accuracy
accuracy:
	python3 model/accuracy.py

# SINGLE STAGES
# A stage script runs by itself on a saved database, in a folder of its own,
# for example: make stage-top TOP_DIR=build/try SCRIPT=flow/top_tree.tcl INPUT=build/try/3_place.odb
# (STAGE_SETTINGS=FILE reads another copy of the settings).
.PHONY: stage-top
stage-top:
	mkdir -p $(TOP_DIR)/reports
	$(TOP_ENV) $(if $(STAGE_SETTINGS),SETTINGS=$(STAGE_SETTINGS)) INPUT=$(INPUT) \
	  flow/run.sh $(TOP_DIR)/logs/$(notdir $(basename $(SCRIPT))).log $(OPENROAD) $(SCRIPT)
include flow/handoff.mk
include flow/eco1.mk
include flow/r2.mk
include flow/eco2.mk
