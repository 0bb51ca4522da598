SIGNOFF_CONFIG = signoff/ilkb.toml
SIGNOFF_JOBS  ?= 8
PLACED_ODB     = $(RESULTS)/3_3_place_gp.odb

.PHONY: rtl-floorplan rtl-si-probe picture-routed bench bench-nch96 mutants mutant-proofs coverage function early model test-model ci picture

# testbench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# the same runs on a copy of the project whose top defaults to NCH = 96, the largest accepted
NCH96_COPY = build/nch96
bench-nch96:
	rm -rf $(NCH96_COPY) && mkdir -p $(NCH96_COPY)
	git ls-files -z | xargs -0 cp --parents -t $(NCH96_COPY)
	sed -i 's/^  parameter int NCH = 32$$/  parameter int NCH = 96/' $(NCH96_COPY)/rtl/ilkb.sv
	grep -q '^  parameter int NCH = 96$$' $(NCH96_COPY)/rtl/ilkb.sv
	cd $(NCH96_COPY) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

# the function checks of CI in one run, so the bench is built once
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Stand-in for the rtl check of the routed block, which cannot pair registers once the scan chains are stitched
# (signoff/pending, ilkb:rtl:registers): the rtl check on the floorplan database, where the netlist carries the
# scan flops but no chain. equiv in the full run then proves the final netlist against the synthesised one.
rtl-floorplan:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only rtl -D stage=2_floorplan --out build/signoff/rtl_floorplan

# The probe behind that row: the rtl check on the scan-stitching database as it is (SI_PROBE=stitched), with
# every SI pin left open (open) or with every SI pin tied to the scan_in[0] port (port).
SI_PROBE ?= stitched
rtl-si-probe:
	if [ "$(SI_PROBE)" = stitched ]; then stage=3_1_place_gp_skip_io; else \
	  mkdir -p $(BUILD)/si_probe && \
	  ILKB_SI_PROBE=$(SI_PROBE) ILKB_SI_IN=$(RESULTS)/3_1_place_gp_skip_io.odb ILKB_SI_OUT=$(BUILD)/si_probe/$(SI_PROBE).odb \
	    openroad -no_splash -exit scripts/si_probe.tcl || exit 1; \
	  stage=../../../../si_probe/$(SI_PROBE); fi; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only rtl -D stage=$$stage --out build/signoff/rtl_si_$(SI_PROBE)

# equivalence proofs of the argued mutant survivors (record m02), each script also failing on a caught mutant
MUTANT_PROOFS = 10:90 29:4 108:96 105:99
MUTANT_BUILD  = build/formal/mutants
mutant-proofs:
	for pair in $(MUTANT_PROOFS); do \
	  mutant=$${pair%:*}; caught=$${pair#*:}; \
	  python3 formal/mutants/apply.py $$mutant $(MUTANT_BUILD)/m$$mutant || exit 1; \
	  python3 formal/mutants/apply.py $$caught $(MUTANT_BUILD)/m$$caught || exit 1; \
	  sby -f -d $(MUTANT_BUILD)/m$$mutant/proof formal/mutants/m$$mutant.sby proof || exit 1; \
	  sby -f -d $(MUTANT_BUILD)/m$$mutant/reject formal/mutants/m$$mutant.sby reject; \
	  test -e $(MUTANT_BUILD)/m$$mutant/reject/FAIL || { echo "m$$mutant.sby did not reject mutant $$caught"; exit 1; }; \
	done

# constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

# Murphi models, outside CI
model:
	$(MAKE) --no-print-directory -C model/murphi all

test-model:
	python3 -m pytest -q tests

# every step of CI, counted
# The function checks and the flow through global placement share no files, so they run side by side at
# pinned thread counts (7 sign-off jobs, 8 flow threads), each logged apart and printed once both end.
CI_LOGS = build/ci
ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	count() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$2 failed"; fi; }; \
	echo "=== test-model"; $(MAKE) --no-print-directory test-model; count $$? test-model; \
	$(MAKE) --no-print-directory function SIGNOFF_JOBS=7 > $(CI_LOGS)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow NUM_CORES=8 > $(CI_LOGS)/ci-flow.log 2>&1 & flow_pid=$$!; \
	wait $$function_pid; function_status=$$?; wait $$flow_pid; flow_status=$$?; \
	echo "=== function"; cat $(CI_LOGS)/function.log; count $$function_status function; \
	echo "=== ci-flow"; tail -n 200 $(CI_LOGS)/ci-flow.log; count $$flow_status ci-flow; \
	for step in check-bad kit-update-bad early; do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step; count $$? $$step; \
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
