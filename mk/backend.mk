.PHONY: grt route final gds signoff check-clock check-clock-bad clock-compare clock-nets

# flow stages after the clock tree (cts is in the Makefile)
grt:
	$(ORFS) grt

# Detailed routing, then the second routed ECO in two sessions of its own (flow/route_clock_eco.tcl, then
# flow/route_timing_eco.tcl), which writes the filled database in place of the flow's fill step.
route:
	$(ORFS) 5_2_route
	$(MAKE) --no-print-directory $(RESULTS)/5_3_fillcell.odb
	$(ORFS) route

$(RESULTS)/5_3_route_rerouted.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/flow/route_clock_eco.tcl RUN_LOG_NAME_STEM=5_3_route_reroute

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_3_route_rerouted.odb
	$(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/flow/route_timing_eco.tcl RUN_LOG_NAME_STEM=5_3_route_eco

final: route
	$(ORFS) finish

gds:
	$(ORFS) gds

# insertion delay and skew on a routed database, one session a corner, with every sink's arrival written for
# scripts/clock_compare.py
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_LIMITS = ILKB_MAX_INSERTION=350 ILKB_MAX_SKEW=80
CLOCK_SINKS = $(BUILD)/clock_sinks/$(basename $(notdir $(CLOCK_ODB)))
check-clock:
	mkdir -p $(dir $(CLOCK_SINKS))
	status=0; \
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    CORNERS=$$corner ILKB_CLOCK_ODB=$(CLOCK_ODB) ILKB_CLOCK_SINKS=$(CLOCK_SINKS)_$$corner.csv $(CLOCK_LIMITS) || status=1; \
	done; \
	exit $$status

# arrivals at the slow corner at the tree stage against the routed block (make check-clock on each first), and
# the routed nets of named leaf branches against their placement estimate
clock-compare:
	python3 scripts/clock_compare.py $(BUILD)/clock_sinks/4_cts_slow.csv $(CLOCK_SINKS)_slow.csv

CLOCK_LEAVES ?=
clock-nets:
	$(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/clock_nets.tcl RUN_LOG_NAME_STEM=clock_nets CORNERS=slow \
	  ILKB_CLOCK_ODB=$(CLOCK_ODB) ILKB_CLOCK_LEAVES="$(CLOCK_LEAVES)"

check-clock-bad:
	$(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_bad \
	  CORNERS=slow ILKB_CLOCK_ODB=$(CLOCK_ODB) ILKB_MAX_INSERTION=100 ILKB_MAX_SKEW=80 \
	  > $(BUILD)/clock_bad.log 2>&1 && { echo "clock check passed a 100 ps insertion limit"; exit 1; }; \
	grep "ilkb clock: FAIL clk_a insertion" $(BUILD)/clock_bad.log

# every stage to GDS, the sign-off command and the project's own checks on the final database, then the kit-update
# ECO on it with its own sign-off and checks, and the hand-off views of both builds
# The checks run even when an earlier one fails, so one run lists every miss. SIGNOFF_RECORD=--record writes
# the run's figures to runs/signoff.csv. The ECO runs beside the frozen build's sign-off, and the own checks
# beside the ECO build's; the two sign-off runs follow each other, since both may write the record.
SIGNOFF_CHECKS = check-floorplan check-clock check-clock-bad rtl-floorplan four-state four-state-netlist scan-shift vt-mix \
                 own-checks-bad kit-update-bad
SIGNOFF_RECORD ?=
SIGNOFF_LOGS = build/signoff_logs
signoff:
	$(MAKE) --no-print-directory NUM_CORES=8 final
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/ilkb $(SIGNOFF_RECORD) \
	  > $(SIGNOFF_LOGS)/ilkb.log 2>&1 & frozen_pid=$$!; \
	$(MAKE) --no-print-directory NUM_CORES=6 eco > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco_pid=$$!; \
	wait $$frozen_pid || status=1; \
	echo "=== sign-off, frozen build"; cat $(SIGNOFF_LOGS)/ilkb.log; \
	wait $$eco_pid; eco_status=$$?; \
	echo "=== eco"; tail -n 60 $(SIGNOFF_LOGS)/eco.log; \
	eco_signoff_pid=; \
	if [ $$eco_status -eq 0 ]; then \
	  signoff run signoff/ilkb_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/ilkb_eco $(SIGNOFF_RECORD) \
	    > $(SIGNOFF_LOGS)/ilkb_eco.log 2>&1 & eco_signoff_pid=$$!; \
	else echo "=== eco failed"; status=1; fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory STAGE=6_final $$check || { echo "=== $$check failed"; status=1; }; \
	done; \
	if [ -n "$$eco_signoff_pid" ]; then \
	  wait $$eco_signoff_pid || status=1; \
	  echo "=== sign-off, ECO build"; cat $(SIGNOFF_LOGS)/ilkb_eco.log; \
	  echo "=== eco-checks"; $(MAKE) --no-print-directory eco-checks || { echo "=== eco-checks failed"; status=1; }; \
	fi; \
	echo "=== views"; $(MAKE) --no-print-directory views || { echo "=== views failed"; status=1; }; \
	exit $$status
