CHECKS_OUT = build/checks
CHECK_ODB  = $(RESULTS)/$(STAGE).odb
OWN_BAD    = tests/cases/own_checks

.PHONY: four-state four-state-netlist scan-shift vt-mix own-checks-bad

# own checks on the RTL and on a saved database, e.g. make scan-shift STAGE=6_final
four-state:
	python3 scripts/four_state.py --out $(CHECKS_OUT)/four_state

four-state-netlist:
	python3 scripts/four_state.py --netlist $(CHECK_ODB) --out $(CHECKS_OUT)/four_state_netlist

scan-shift:
	python3 scripts/scan_shift.py --odb $(CHECK_ODB) --chains $(RESULTS)/scan_chains.txt --out $(CHECKS_OUT)/scan_shift

vt-mix:
	openroad -python -no_splash -exit scripts/vt_mix.py $(CHECK_ODB)

# each own check must reject its bad input for the expected reason
own-checks-bad:
	mkdir -p $(CHECKS_OUT)/bad
	python3 scripts/four_state.py --patch $(OWN_BAD)/four_state_pslverr_reset.diff --out $(CHECKS_OUT)/bad/four_state \
	  > $(CHECKS_OUT)/bad/four_state.log 2>&1 && { echo "four-state passed a register without reset"; exit 1; }; \
	  grep "MISS apb_pslverr is x" $(CHECKS_OUT)/bad/four_state.log
	python3 scripts/scan_shift.py --odb $(CHECK_ODB) --chains $(RESULTS)/scan_chains.txt --swap-si 5:10:20 \
	  --out $(CHECKS_OUT)/bad/scan_shift > $(CHECKS_OUT)/bad/scan_shift.log 2>&1 && { echo "scan-shift passed a broken chain"; exit 1; }; \
	  grep "MISS chain 5 " $(CHECKS_OUT)/bad/scan_shift.log && grep "1 of 24 chains failed" $(CHECKS_OUT)/bad/scan_shift.log
	python3 scripts/vt_mix.py $(OWN_BAD)/vt_mix_bad.v --clocks clock > $(CHECKS_OUT)/bad/vt_mix.log 2>&1 \
	  && { echo "vt-mix passed a netlist of SLVT flops, clock cells and banned cells"; exit 1; }; \
	  for miss in "SLVT is 42.9%" "SLVT sequential DFFHQNx1" "SLVT sequential ICGx1" "banned AOI33xp33" "banned OAI333xp33" \
	    "clock gate gate is ICGx1_ASAP7_75t_SL, not LVT" "100.0% of clock buffers are outside LVT"; do \
	    grep "MISS.*$$miss" $(CHECKS_OUT)/bad/vt_mix.log || exit 1; \
	  done
