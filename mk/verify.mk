SIGNOFF_CONFIG = signoff/ilkb.toml
SIGNOFF_JOBS  ?= 8
PLACED_ODB     = $(RESULTS)/3_3_place_gp.odb

.PHONY: picture-routed bench mutants coverage function early model test-model ci picture

# testbench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

# the function checks of CI in one run, so the bench is built once
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

# Murphi models, outside CI
model:
	$(MAKE) --no-print-directory -C model/murphi all

test-model:
	python3 -m pytest -q tests

# every step of CI, counted
CI_STEPS = test-model function ci-flow check-bad early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# layout picture of a saved stage, for runs/
PICTURE_STAGE ?= 3_place
PICTURE ?= runs/$(PICTURE_STAGE).png
picture:
	echo "read_db $(RESULTS)/$(PICTURE_STAGE).odb; write_def $(BUILD)/$(PICTURE_STAGE).def" | openroad -no_splash -exit
	LAYOUT=$(BUILD)/$(PICTURE_STAGE).def PICTURE=$(PICTURE) klayout -zz -r scripts/layout_image.py

# the routed block from its GDS, drawn on M3 to M5 so that the routing shows through the cells
ROUTED_PICTURE ?= runs/routed.png
picture-routed:
	LAYOUT=$(RESULTS)/6_final.gds PICTURE=$(ROUTED_PICTURE) SHOW="30/0 40/0 50/0" klayout -zz -r scripts/layout_image.py
