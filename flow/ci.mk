# CI
# Each step stops the run when it fails. The model's tests, the committed cases, the four-state simulation, release
# 1.2's patched sources, its four-state simulation and its proof, and release 2.1's patched sources and four-state
# simulation come first. The bench of each release with coverage and mutants, one after the other, then runs beside
# the flow, which takes the lane through its views (the top's floorplan reads them) and release 2.0's top through
# global placement. Release 1.1's top flow is frozen, and make signoff-1.2 rebuilds it. The early runs judge the
# constraints on the placed lane and release 2.0's globally placed top, and the floorplan check holds both to the
# plan. scripts/ci_step.sh times each step, records whether it passed, and prints the count and the wall time at the
# end or at the first step that fails.
CI_DIR := build/ci
CI_SIGNOFF := signoff run -j 4
CI_STEP := scripts/ci_step.sh

.PHONY: ci ci-bench ci-flow
ci: export CI_RECORD := $(CI_DIR)/steps.txt
ci:
	$(CI_STEP) begin
	$(CI_STEP) model python3 -m pytest -q model
	$(CI_STEP) cases python3 tests/gen_cases.py --check
	$(CI_STEP) xprop $(MAKE) check-xprop
	$(CI_STEP) eco-sources $(MAKE) eco-sources
	$(CI_STEP) eco-xprop $(MAKE) check-xprop-eco1
	$(CI_STEP) eco-proof $(MAKE) eco-proof
	$(CI_STEP) eco2-sources $(MAKE) eco2-sources
	$(CI_STEP) eco2-xprop $(MAKE) check-xprop-eco2
	$(MAKE) -j2 ci-bench ci-flow || { $(CI_STEP) end; exit 1; }
	$(CI_STEP) lane-early $(CI_SIGNOFF) signoff/csi_mac_lane.toml --early build/flow/csi_mac_lane/3_place.odb --out $(CI_DIR)/csi_mac_lane.early
	$(CI_STEP) top-early $(CI_SIGNOFF) signoff/whistler_csi_r2.toml --early build/flow/whistler_csi_r2/3_gpl.odb \
	  --out $(CI_DIR)/whistler_csi_r2.early
	$(CI_STEP) lane-floorplan openroad -no_init -python -exit scripts/check_floorplan.py build/flow/csi_mac_lane/3_place.odb
	$(CI_STEP) top-floorplan openroad -no_init -python -exit scripts/check_floorplan.py build/flow/whistler_csi_r2/3_gpl.odb
	$(CI_STEP) end

# The bench shares no file with the flow, so it runs beside it: 4 cores for the
# bench and 8 threads for the flow's stages.
ci-bench:
	$(CI_STEP) bench $(CI_SIGNOFF) signoff/whistler_csi.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/whistler_csi.bench
	$(CI_STEP) eco-bench $(CI_SIGNOFF) signoff/whistler_csi_eco1.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/whistler_csi_eco1.bench
	$(CI_STEP) eco2-bench $(CI_SIGNOFF) signoff/whistler_csi_eco2.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/whistler_csi_eco2.bench

ci-flow:
	$(CI_STEP) lane-flow $(MAKE) place-lane views-lane
	$(CI_STEP) top-flow $(MAKE) gpl-top-r2
