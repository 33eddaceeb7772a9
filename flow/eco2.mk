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
