# HAND-OFF
# The views for chip integration are written from the final databases of both
# levels as they stand. The hand-off never runs the flow, so that it is taken
# from the layout that sign-off judged: run make views-lane final-top first
# for a new layout. Each view is checked as it is written. Every session takes
# HANDOFF_THREADS threads, so run it without -j to keep to that count.
#
# The same rules write the ECO'd top's views in a make of its own, which gives
# HANDOFF_DIR, HANDOFF_TOP_DIR, HANDOFF_CLOCK_RECORD and HANDOFF_TITLE on its
# command line, so that they override the release's values below.
HANDOFF_DIR := build/handoff
HANDOFF_TOP_DIR := $(TOP_DIR)
HANDOFF_CLOCK_RECORD := runs/$(TOP)_macro_clock.rst
HANDOFF_TITLE :=
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)

# Fails when a view was not written or is empty.
handoff_need = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# Final-stage folder of a level, by design name
handoff_level = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_DIR),$(BUILD)/$(1))

# make handoff writes the release's views, release 2.1's (make handoff-eco2,
# flow/eco2.mk); make handoff-r2 writes release 2.0's, and make handoff-1.2
# release 1.1's and release 1.2's.
.PHONY: handoff handoff-1.2 handoff-eco1
handoff:
	$(MAKE) --no-print-directory handoff-eco2

handoff-1.2: $(HANDOFF_DIR)/manifest.txt .WAIT handoff-eco1

# INPUTS
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_TOP_DIR) $(LANE_DIR),$(addprefix $(level)/6_final.,odb def v spef gds)) \
  $(LANE_DIR)/$(LANE).lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_DIR)/$(LANE)_$(corner).lib)
HANDOFF_SOURCES := $(foreach level,$(TOP) $(LANE),constraints/$(level).sdc \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) flow/settings/$(TOP).pins doc/pin_order.csv

$(HANDOFF_DIR)/inputs.sum: FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS) $(HANDOFF_SOURCES) flow/handoff.mk -- "$(TOOLS)"

# NETLISTS AND ABSTRACT
handoff_layout = THREADS=$(HANDOFF_THREADS) DESIGN=$(1) LEVEL_DIR=$(call handoff_level,$(1)) VERILOG_DIR=$(HANDOFF_DIR)/verilog \
  CLOCK_PORTS="$(2)" LEF_OUT=$(3)

$(HANDOFF_DIR)/verilog/$(LANE).v $(HANDOFF_DIR)/verilog/$(LANE).pg.v &: $(HANDOFF_DIR)/inputs.sum scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR)/verilog
	$(call handoff_layout,$(LANE),clk,) \
	  flow/run.sh $(HANDOFF_LOGS)/layout_$(LANE).log $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl
	$(call handoff_need,$(HANDOFF_DIR)/verilog/$(LANE).v $(HANDOFF_DIR)/verilog/$(LANE).pg.v)

$(HANDOFF_DIR)/verilog/$(TOP).v $(HANDOFF_DIR)/verilog/$(TOP).pg.v $(HANDOFF_WORK)/$(TOP).raw.lef &: \
  $(HANDOFF_DIR)/inputs.sum scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR)/verilog $(HANDOFF_WORK)
	$(call handoff_layout,$(TOP),core_clk ring_clk,$(HANDOFF_WORK)/$(TOP).raw.lef) \
	  flow/run.sh $(HANDOFF_LOGS)/layout_$(TOP).log $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl
	$(call handoff_need,$(HANDOFF_DIR)/verilog/$(TOP).v $(HANDOFF_DIR)/verilog/$(TOP).pg.v $(HANDOFF_WORK)/$(TOP).raw.lef)

$(HANDOFF_DIR)/lef/$(TOP).lef: $(HANDOFF_WORK)/$(TOP).raw.lef $(HANDOFF_DIR)/verilog/$(TOP).v \
  scripts/handoff_lef.py scripts/handoff_check_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_lef.py $< $@
	$(PYTHON_EXE) scripts/handoff_check_lef.py $@ --netlist $(HANDOFF_DIR)/verilog/$(TOP).v \
	  --def $(HANDOFF_TOP_DIR)/6_final.def --pin-plan flow/settings/$(TOP).pins --pin-record doc/pin_order.csv

# GDS
# The final stage has merged the lanes' GDS into the top's already. The copy
# is checked for them, and for the SRAM cells that the kit leaves empty.
$(HANDOFF_DIR)/gds/$(TOP).gds: $(HANDOFF_DIR)/inputs.sum $(HANDOFF_DIR)/lef/$(TOP).lef $(HANDOFF_DIR)/verilog/$(TOP).v \
  scripts/handoff_check_gds.py
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/6_final.gds $@
	$(PYTHON_EXE) scripts/handoff_check_gds.py $@ --netlist $(HANDOFF_DIR)/verilog/$(TOP).v \
	  --lef $(HANDOFF_DIR)/lef/$(TOP).lef --block-lef $(LANE_DIR)/$(LANE).lef

# LIBERTY
# One session for each corner, with the lane's view of the same corner.
HANDOFF_BLOCK_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(corner)_BLOCK_LIBS=$(LANE_DIR)/$(LANE)_$(corner).lib)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(TOP)_$(corner).lib)

$(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(HANDOFF_DIR)/inputs.sum scripts/handoff_liberty.tcl
	@mkdir -p $(@D)
	THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$* DESIGN=$(TOP) LEVEL_DIR=$(HANDOFF_TOP_DIR) SDC=constraints/$(TOP).func.sdc \
	  CLOCK_PORTS="core_clk ring_clk" $(HANDOFF_BLOCK_LIBS) OUT=$@ \
	  flow/run.sh $(HANDOFF_LOGS)/liberty_$*.log $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl
	$(call handoff_need,$@)

$(HANDOFF_WORK)/liberty.checked: $(HANDOFF_LIBS) $(HANDOFF_DIR)/verilog/$(TOP).v scripts/handoff_check_liberty.py
	$(PYTHON_EXE) scripts/handoff_check_liberty.py --netlist $(HANDOFF_DIR)/verilog/$(TOP).v --design $(TOP) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/lib/$(TOP)_$(corner).lib)
	touch $@

# PARASITICS
# The kit's extraction rules hold one corner, so every corner gets the final
# stage's one extraction of each level. The files are named by design, and
# the ECO'd top's extraction names whistler_csi too.
HANDOFF_SPEF := $(foreach level,$(TOP) $(LANE),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
handoff_spef = grep -q "^\*DESIGN \"$(1)\"" $(call handoff_level,$(1))/6_final.spef || { echo "handoff: $(1) has no SPEF"; exit 1; }; \
  for corner in $(HANDOFF_CORNERS); do cp $(call handoff_level,$(1))/6_final.spef $(HANDOFF_DIR)/spef/$(1)_$$corner.spef; done

$(HANDOFF_SPEF) &: $(HANDOFF_DIR)/inputs.sum
	@mkdir -p $(HANDOFF_DIR)/spef
	$(call handoff_spef,$(TOP))
	$(call handoff_spef,$(LANE))
	$(call handoff_need,$(HANDOFF_SPEF))

# CONSTRAINTS
# Each mode's constraints are read on the final layout and written out whole,
# with the port budgets' reference register named, so that they need no
# script of the project. A second session reads the written file, and every
# endpoint must get the same worst slack as from the project's constraints.
HANDOFF_SDC := $(foreach level,$(TOP) $(LANE),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc))
handoff_sdc = THREADS=$(HANDOFF_THREADS) CORNERS="$(HANDOFF_CORNERS)" LEVEL_DIR=$(call handoff_level,$(1)) \
  $(if $(filter $(TOP),$(1)),$(HANDOFF_BLOCK_LIBS),$(foreach corner,$(HANDOFF_CORNERS),$(corner)_BLOCK_LIBS=))

$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_DIR)/inputs.sum scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_sdc,$(basename $*)) SDC=constraints/$*.sdc SDC_OUT=$@ ENDPOINTS=$(HANDOFF_WORK)/$*.project.end \
	  flow/run.sh $(HANDOFF_LOGS)/sdc_$*.log $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl
	$(call handoff_need,$@ $(HANDOFF_WORK)/$*.project.end)
	$(call handoff_sdc,$(basename $*)) SDC=$@ ENDPOINTS=$(HANDOFF_WORK)/$*.written.end \
	  flow/run.sh $(HANDOFF_LOGS)/sdc_$*_read.log $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl
	cmp -s $(HANDOFF_WORK)/$*.project.end $(HANDOFF_WORK)/$*.written.end || { \
	  echo "handoff: $@ times the layout differently, see $(HANDOFF_WORK)/$*.*.end"; exit 1; }

# PIN ORDER
$(HANDOFF_DIR)/doc/pin_order.csv: $(HANDOFF_DIR)/inputs.sum scripts/pin_order.py
	@mkdir -p $(@D)
	flow/run.sh $(HANDOFF_LOGS)/pin_order.log $(HANDOFF_OPENROAD) -python scripts/pin_order.py $(HANDOFF_TOP_DIR)/6_final.odb $@
	diff doc/pin_order.csv $@ || { echo "handoff: the final layout's pins differ from doc/pin_order.csv"; exit 1; }

# MACRO CLOCK TABLE
# Flat timing of the delivered netlists at SS and FF. The table is also the
# committed run record, which names its generator in its first line.
$(HANDOFF_DIR)/doc/$(TOP)_macro_clock.rst: $(HANDOFF_DIR)/verilog/$(TOP).v $(HANDOFF_DIR)/verilog/$(LANE).v \
  scripts/flat_timing.py scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/flat_timing.py --modes func --corners SS FF --table-corners SS FF \
	  --netlist $(HANDOFF_DIR)/verilog/$(TOP).v --spef $(HANDOFF_TOP_DIR)/6_final.spef \
	  --blocks $(LANE)=$(HANDOFF_DIR)/verilog/$(LANE).v,$(LANE_DIR)/6_final.spef \
	  --threads $(HANDOFF_THREADS) --out $(HANDOFF_WORK)/timing
	cp $(HANDOFF_WORK)/timing/macro_clock.rst $@
	cp $@ $(HANDOFF_CLOCK_RECORD)

# MANIFEST
HANDOFF_VIEWS := $(HANDOFF_DIR)/gds/$(TOP).gds $(HANDOFF_DIR)/lef/$(TOP).lef $(HANDOFF_WORK)/liberty.checked \
  $(HANDOFF_DIR)/verilog/$(LANE).v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/doc/pin_order.csv \
  $(HANDOFF_DIR)/doc/$(TOP)_macro_clock.rst

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_DIR) --inputs $(HANDOFF_INPUTS)$(if $(HANDOFF_TITLE), --title "$(HANDOFF_TITLE)")

# ECO HAND-OFF
# The ECO'd top keeps the module name whistler_csi, so its views carry the
# release's file names in a folder of their own. The lane is unchanged, and its
# views are written again from its own final stage.
handoff-eco1:
	$(MAKE) --no-print-directory HANDOFF_DIR=build/handoff_eco1 HANDOFF_TOP_DIR=$(ECO_LEVEL_DIR) \
	  HANDOFF_CLOCK_RECORD=runs/$(ECO_LEVEL)_macro_clock.rst \
	  HANDOFF_TITLE="Whistler-CSI hand-off views of the ECO'd top, written by make handoff-eco1" \
	  build/handoff_eco1/manifest.txt
