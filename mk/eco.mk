ECO_RESULTS = $(BUILD)/results/asap7/ilkb/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco \
              LAYER_PARASITICS_FILE=$(ILKB_ROOT)/$(KIT_OUT)/layer_rc.tcl \
              RCX_RULES=$(ILKB_ROOT)/$(KIT_OUT)/rcx_patterns.rules \
              ILKB_KIT_DONT_USE=$(ILKB_ROOT)/$(KIT_OUT)/dont_use.txt \
              ILKB_ICG_LIB_DIR=$(ILKB_ROOT)/$(ICG_LIB_OUT)
ICG_LIB_OUT = build/icg_liberty

.PHONY: icg-liberty

# sequential Liberty whose clock gates time the registers behind them, as sign-off's timer does
icg-liberty:
	python3 scripts/icg_liberty.py --out $(ICG_LIB_OUT) $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*.lib)

.PHONY: eco eco-checks views banned-bad

# kit-update ECO on a copy of the frozen routed database, then the stock report and GDS steps of its variant
eco: kit-update icg-liberty
	rm -rf $(ECO_RESULTS) $(BUILD)/logs/asap7/ilkb/eco $(BUILD)/reports/asap7/ilkb/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/flow/kit_eco.tcl RUN_LOG_NAME_STEM=6_0_kit_eco
	python3 scripts/def_swap.py $(RESULTS)/6_final.def $(ECO_RESULTS)/swaps.txt $(ECO_RESULTS)/6_1_fill.def
	$(ECO_ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/flow/kit_eco_load.tcl RUN_LOG_NAME_STEM=6_0_kit_eco_load
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# own checks on the ECO build, with the clock limits of the kit update, and the instance changes of the ECO
ECO_CHECK_ODB = $(ECO_RESULTS)/6_final.odb
eco-checks: icg-liberty
	mkdir -p $(BUILD)/clock_sinks
	status=0; \
	for corner in slow typical fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    CORNERS=$$corner ILKB_CLOCK_ODB=$(ECO_CHECK_ODB) ILKB_CLOCK_SINKS=$(BUILD)/clock_sinks/eco_6_final_$$corner.csv ILKB_MAX_INSERTION=350 ILKB_MAX_SKEW=80 || status=1; \
	done; \
	python3 scripts/scan_shift.py --odb $(ECO_CHECK_ODB) --chains $(RESULTS)/scan_chains.txt --out $(CHECKS_OUT)/eco/scan_shift || status=1; \
	python3 scripts/four_state.py --netlist $(ECO_CHECK_ODB) --out $(CHECKS_OUT)/eco/four_state || status=1; \
	openroad -python -no_splash -exit scripts/vt_mix.py $(ECO_CHECK_ODB) --banned $(KIT_OUT)/dont_use.txt || status=1; \
	$(MAKE) --no-print-directory banned-bad || status=1; \
	mkdir -p $(CHECKS_OUT)/eco; \
	openroad -python -no_splash -exit scripts/eco_diff.py $(RESULTS)/6_final.odb $(ECO_CHECK_ODB) \
	  > $(CHECKS_OUT)/eco/eco_diff.txt || status=1; \
	cat $(CHECKS_OUT)/eco/eco_diff.txt; \
	exit $$status

# the banned-instance count must reject a netlist that holds listed cells
banned-bad: kit-update
	mkdir -p $(CHECKS_OUT)/bad
	python3 scripts/vt_mix.py $(OWN_BAD)/vt_mix_bad.v --banned $(KIT_OUT)/dont_use.txt > $(CHECKS_OUT)/bad/banned.log 2>&1 \
	  && { echo "vt-mix passed a netlist of banned cells"; exit 1; }; \
	  grep "MISS 1 listed DFFHQNx1_ASAP7_75t_SL" $(CHECKS_OUT)/bad/banned.log && grep "MISS 1 listed OAI333xp33_ASAP7_75t_L" $(CHECKS_OUT)/bad/banned.log

# hand-off views of the frozen build and of the ECO build, one session a corner
VIEWS_OUT = build/views
views:
	status=0; \
	for build in base:ilkb eco:ilkb_eco; do \
	  variant=$${build%%:*}; signoff_out=build/signoff/$${build#*:}; out=$(ILKB_ROOT)/$(VIEWS_OUT)/$$variant; \
	  for pair in slow:SS typical:TT fast:FF; do \
	    $(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$${variant}_$${pair%%:*} \
	      CORNERS=$${pair%%:*} ILKB_VIEWS_ODB=$(BUILD)/results/asap7/ilkb/$$variant/6_final.odb \
	      ILKB_VIEWS_SPEF=$(ILKB_ROOT)/$$signoff_out/parasitics/$${pair#*:}.spef ILKB_VIEWS_OUT=$$out || status=1; \
	  done; \
	  $(ORFS) run RUN_SCRIPT=$(ILKB_ROOT)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$${variant}_shift CORNERS=typical \
	    ILKB_VIEWS_MODE=shift ILKB_VIEWS_ODB=$(BUILD)/results/asap7/ilkb/$$variant/6_final.odb \
	    ILKB_VIEWS_SPEF=$(ILKB_ROOT)/$$signoff_out/parasitics/TT.spef ILKB_VIEWS_OUT=$$out || status=1; \
	  cp $(BUILD)/results/asap7/ilkb/$$variant/6_final.gds $$out/ilkb.gds || status=1; \
	  openroad -python -no_splash -exit scripts/pin_order.py $(BUILD)/results/asap7/ilkb/$$variant/6_final.odb \
	    $$out/pin_order.csv || status=1; \
	done; \
	exit $$status
