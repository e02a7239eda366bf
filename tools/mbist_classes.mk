MBIST_CLASSES ?= tests/mbist_classes.toml
MBIST_CLASS_JOBS ?= 3
MBIST_CLASS_TIMEOUT ?= 600
MBIST_CLASS_OUT = $(CHECKS)/mbist_classes

.PHONY: check-mbist-classes check-mbist-classes-case

# every fault class on a distance and a confidence macro, at most MBIST_CLASS_JOBS runs of SIM_THREADS threads at once
check-mbist-classes: SIM_TIMEOUT = $(MBIST_CLASS_TIMEOUT)
check-mbist-classes: $(CHECKS)/cells/cells.f
	@rm -rf $(MBIST_CLASS_OUT)
	$(PYTHON) scripts/mbist_classes.py plan --netlist $(FINAL_NETLIST) --top $(TOP) --classes $(MBIST_CLASSES) \
	  --out $(MBIST_CLASS_OUT)
	xargs -P $(MBIST_CLASS_JOBS) -n 1 sh -c '$(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(FAULT_MODELS) tests/mbist_tb.sv \
	  $(FINAL_NETLIST) -f $(MBIST_CLASS_OUT)/$$1.args --top mbist_tb > $(MBIST_CLASS_OUT)/$$1.log 2>&1; \
	  echo $$? > $(MBIST_CLASS_OUT)/$$1.exit' run < $(MBIST_CLASS_OUT)/runs.txt
	$(PYTHON) scripts/mbist_classes.py table --plan $(MBIST_CLASS_OUT)/plan.json --logs $(MBIST_CLASS_OUT) \
	  --out $(MBIST_CLASS_OUT)/table.txt

# a second macro's fail bit and a missing log, each a failure of the table
check-script-cases: check-mbist-classes-case
check-mbist-classes-case:
	scripts/expect_fail.sh $(CHECKS)/cases/mbist_classes.log "another macro's fail bit is set" \
	  $(PYTHON) scripts/mbist_classes.py table --plan tests/cases/mbist_classes/plan.json --logs tests/cases/mbist_classes \
	  --out $(CHECKS)/cases/mbist_classes/table.txt
	@grep -q "^  distance-stuck-1: fail bits 00006: another macro's fail bit is set (2)$$" $(CHECKS)/cases/mbist_classes/table.txt
	@grep -q "^  confidence-stuck-1: no log " $(CHECKS)/cases/mbist_classes/table.txt
	@test $$(grep -c -E "^  (distance|confidence)-" $(CHECKS)/cases/mbist_classes/table.txt) = 2
