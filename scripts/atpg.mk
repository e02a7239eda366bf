PYTHON ?= python3
TOP ?= fersmite_vp
FINAL_NETLIST ?= build/fersmite_vp/final.v
ATPG_MIN_TEST_COVERAGE ?= 98
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_CONFLICTS ?= 2000
ATPG_RANDOM_MIN_NEW ?= 128
PATTERNS ?= build/patterns
ATPG_BUILD := build/atpg
ATPG_SIMULATOR := $(ATPG_BUILD)/faultsim.so
ATPG_SOURCES := $(wildcard scripts/atpg/*.py) scripts/netlist.py scripts/scan_bench.py scripts/unit_image.py
ATPG_SECTIONS := "^faults total " "^faults collapsed " "^chain_test shift_cycles " "^sat_whole_circuit " "^spare_cells " \
  "^== class rules" "^== spare cells" $(foreach name,forced held,"^fault_coverage $(name) " "^test_coverage $(name) " \
  "^test_coverage_blocked_counted $(name) " "^patterns $(name) " "^class $(name) detected " "^class $(name) atpg_untestable " "^class $(name) spare " \
  "^run_time $(name) " "^== classes, $(name) treatment" "^== ATPG-untestable faults by cause, $(name) treatment" \
  "^== faults not detected by unit, $(name) treatment" "^== main causes by unit, $(name) treatment")

.PHONY: patterns patterns-check atpg-check

$(ATPG_SIMULATOR): scripts/atpg/faultsim.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -shared -fPIC -pthread -o $@ $<

# the model check: the simulator against the Liberty functions, cell by cell and over the whole netlist, and
# once against a model with one wrong function, which it must reject; then a netlist with a scan flop on no
# chain beside a spare group, which the generator must refuse
atpg-check: $(ATPG_SIMULATOR)
	@mkdir -p $(PATTERNS)/cases
	$(PYTHON) scripts/atpg/selfcheck.py --netlist $(FINAL_NETLIST) --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --seed $(ATPG_SEED) --threads 4 > $(PATTERNS)/model_check.log 2>&1 || { cat $(PATTERNS)/model_check.log; exit 1; }
	@grep "^model check" $(PATTERNS)/model_check.log
	scripts/expect_fail.sh $(PATTERNS)/model_check_wrong.log "^  OA211x2_ASAP7_75t_R Y at " \
	  $(PYTHON) scripts/atpg/selfcheck.py --netlist $(FINAL_NETLIST) --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --seed $(ATPG_SEED) --threads 4 --samples 20 --rounds 1 --override tests/cases/atpg_wrong_function.txt
	$(PYTHON) tests/cases/spare_cells.py --netlist $(FINAL_NETLIST) --top $(TOP) --groups 1 --loose eco_loose_flop \
	  --out $(PATTERNS)/cases/loose_flop.v
	scripts/expect_fail.sh $(PATTERNS)/cases/loose_flop.log "atpg FAIL: 1 scan flops on no chain, first eco_loose_flop$$" \
	  $(PYTHON) scripts/atpg/atpg.py --netlist $(PATTERNS)/cases/loose_flop.v --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --out $(PATTERNS)/cases/loose_flop

patterns: atpg-check
	$(PYTHON) scripts/atpg/atpg.py --netlist $(FINAL_NETLIST) --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --out $(PATTERNS) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --conflicts $(ATPG_CONFLICTS) \
	  --random-min-new $(ATPG_RANDOM_MIN_NEW) > $(PATTERNS)/atpg.out 2>&1 || { tail -20 $(PATTERNS)/atpg.out; exit 1; }
	@$(MAKE) --no-print-directory patterns-check

# files, report sections and the coverage target, also on their own for a finished run
patterns-check:
	@for file in report.txt faults.txt patterns_forced.txt patterns_held.txt patterns_forced.stil patterns_held.stil; do \
	  test -s $(PATTERNS)/$$file || { echo "patterns: no $(PATTERNS)/$$file"; exit 1; }; \
	done
	@for section in $(ATPG_SECTIONS); do \
	  grep -q "$$section" $(PATTERNS)/report.txt || { echo "patterns: report section $$section missing"; exit 1; }; \
	done
	@grep -E "^(faults|fault_coverage|test_coverage|patterns [a-z]+ [0-9]|class [a-z]+ (redundant|atpg_untestable|spare) |sat_whole_circuit |spare_cells |run_time)" \
	  $(PATTERNS)/report.txt
	@coverage=$$(awk '$$1 == "test_coverage" && $$2 == "forced" {print $$3}' $(PATTERNS)/report.txt); \
	awk -v value="$$coverage" -v limit=$(ATPG_MIN_TEST_COVERAGE) 'BEGIN {exit !(value != "" && value + 0 >= limit)}' \
	  || { echo "patterns: test coverage forced $$coverage% below $(ATPG_MIN_TEST_COVERAGE)%"; exit 1; }
