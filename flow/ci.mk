# CI
# Each step stops the run when it fails. The model's tests, the committed cases and the four-state simulation come
# first, then the bench with coverage and mutants. The early runs judge the constraints on the placed lane and the globally
# placed top, and the floorplan check holds both to the plan.
CI_DIR := build/ci
CI_SIGNOFF := signoff run -j 4

.PHONY: ci
ci:
	python3 -m pytest -q model
	python3 tests/gen_cases.py --check
	$(MAKE) check-xprop
	$(CI_SIGNOFF) signoff/whistler_csi.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/whistler_csi.bench
	$(MAKE) place-lane gpl-top
	$(CI_SIGNOFF) signoff/csi_mac_lane.toml --early build/flow/csi_mac_lane/3_place.odb --out $(CI_DIR)/csi_mac_lane.early
	$(CI_SIGNOFF) signoff/whistler_csi.toml --early build/flow/whistler_csi/3_gpl.odb --out $(CI_DIR)/whistler_csi.early
	openroad -no_init -python -exit scripts/check_floorplan.py build/flow/csi_mac_lane/3_place.odb
	openroad -no_init -python -exit scripts/check_floorplan.py build/flow/whistler_csi/3_gpl.odb
