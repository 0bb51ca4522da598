.PHONY: grt route final gds signoff check-clock check-clock-bad

# flow stages after the clock tree (cts is in the Makefile)
grt:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds:
	$(ORFS) gds

# insertion delay and skew on a routed database, one session a corner
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_LIMITS = ILKB_MAX_INSERTION=350 ILKB_MAX_SKEW=80
check-clock:
	status=0; \
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    CORNERS=$$corner ILKB_CLOCK_ODB=$(CLOCK_ODB) $(CLOCK_LIMITS) || status=1; \
	done; \
	exit $$status

check-clock-bad:
	$(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_bad \
	  CORNERS=slow ILKB_CLOCK_ODB=$(CLOCK_ODB) ILKB_MAX_INSERTION=100 ILKB_MAX_SKEW=80 \
	  > $(BUILD)/clock_bad.log 2>&1 && { echo "clock check passed a 100 ps insertion limit"; exit 1; }; \
	grep "ilkb clock: FAIL clk_a insertion" $(BUILD)/clock_bad.log

# every stage to GDS, then the sign-off command and the project's own checks on the final database
# The checks run even when an earlier one fails, so one run lists every miss. SIGNOFF_RECORD=--record writes
# the run's figures to runs/signoff.csv.
SIGNOFF_CHECKS = check-floorplan check-clock check-clock-bad four-state scan-shift vt-mix own-checks-bad
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) --no-print-directory NUM_CORES=8 final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/ilkb $(SIGNOFF_RECORD) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory STAGE=6_final $$check || { echo "=== $$check failed"; status=1; }; \
	done; \
	exit $$status
