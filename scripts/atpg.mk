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

# at-speed patterns: launch-on-capture transition faults, with the classes of the stuck-at run beside them
ATSPEED_MIN_TEST_COVERAGE ?= 90
ATSPEED_RANDOM_MIN_NEW ?= 128
# the SAT budget holds the run to about 40 minutes on 8 threads; faults that it leaves stay undetected
ATSPEED_SAT_BUDGET ?= 20000
ATSPEED_MASK_LIST ?= constraints/atspeed_mask.txt
ATSPEED_STUCK_FAULTS ?= $(PATTERNS)/faults.txt
ATSPEED_FILES := report_atspeed.txt faults_atspeed.txt patterns_atspeed.txt patterns_atspeed.stil
ATSPEED_SECTIONS := "^faults total " "^stuck_at_classes " "^mask_list flops " "^fault_coverage atspeed " \
  "^test_coverage atspeed " "^patterns atspeed [0-9]" "^patterns atspeed core_clk " "^patterns atspeed apb_clk " \
  $(foreach name,detected redundant tied unused spare blocked atpg_untestable aborted undetected,"^class atspeed $(name) ") \
  "^== class rules" "^== classes, atspeed treatment" "^== at-speed classes against the stuck-at forced classes" \
  "^== untested faults by cause" "^all untested "

.PHONY: atspeed-model-check atspeed-patterns atspeed-patterns-check

# the two-frame model against the netlist over two pulses, and against a model that takes four flops' loads into
# the capture pulse, which it must reject; then a mask list that names a gate, which the generator must refuse
atspeed-model-check: $(ATPG_SIMULATOR)
	@mkdir -p $(PATTERNS)/cases
	$(PYTHON) scripts/atpg/selfcheck.py --atspeed --netlist $(FINAL_NETLIST) --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --seed $(ATPG_SEED) --threads $(ATPG_THREADS) > $(PATTERNS)/model_check_atspeed.log 2>&1 \
	  || { cat $(PATTERNS)/model_check_atspeed.log; exit 1; }
	@grep "^model check" $(PATTERNS)/model_check_atspeed.log
	scripts/expect_fail.sh $(PATTERNS)/model_check_atspeed_stale.log "^  [^ ]+ after the capture pulse on core_clk: " \
	  $(PYTHON) scripts/atpg/selfcheck.py --atspeed --netlist $(FINAL_NETLIST) --top $(TOP) \
	  --simulator $(ATPG_SIMULATOR) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) --rounds 4 --faults 10 \
	  --stale-launch tests/cases/atspeed_gen_stale_launch.txt
	scripts/expect_fail.sh $(PATTERNS)/cases/unknown_mask.log \
	  "atpg FAIL: at-speed mask list tests/cases/atspeed_gen_unknown_mask.txt line 2: _064543_ is not a scan flop of the netlist$$" \
	  $(PYTHON) scripts/atpg/atpg.py --atspeed --netlist $(FINAL_NETLIST) --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --mask tests/cases/atspeed_gen_unknown_mask.txt --stuck-faults $(ATSPEED_STUCK_FAULTS) \
	  --out $(PATTERNS)/cases/unknown_mask

atspeed-patterns: atpg-check atspeed-model-check
	@test -s $(ATSPEED_STUCK_FAULTS) || { echo "atspeed-patterns: no stuck-at classes in $(ATSPEED_STUCK_FAULTS)"; exit 1; }
	$(PYTHON) scripts/atpg/atpg.py --atspeed --netlist $(FINAL_NETLIST) --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --out $(PATTERNS) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --conflicts $(ATPG_CONFLICTS) \
	  --random-min-new $(ATSPEED_RANDOM_MIN_NEW) --sat-budget $(ATSPEED_SAT_BUDGET) --mask $(ATSPEED_MASK_LIST) \
	  --stuck-faults $(ATSPEED_STUCK_FAULTS) > $(PATTERNS)/atspeed.out 2>&1 || { tail -20 $(PATTERNS)/atspeed.out; exit 1; }
	scripts/expect_fail.sh $(PATTERNS)/cases/bad_fault_line.log \
	  "atspeed detects FAIL: tests/cases/atspeed_gen_bad_fault_line.txt line 3: cannot parse '_064543_ Y slow'$$" \
	  $(PYTHON) scripts/atpg/atspeed_detects.py --netlist $(FINAL_NETLIST) --top $(TOP) --simulator $(ATPG_SIMULATOR) \
	  --patterns $(PATTERNS)/patterns_atspeed.txt --faults tests/cases/atspeed_gen_bad_fault_line.txt \
	  --out $(PATTERNS)/cases/bad_fault_line.txt
	@$(MAKE) --no-print-directory atspeed-patterns-check

# files, report sections and the coverage target, also on their own for a finished run; a coverage below the target
# is open, not failed, only while signoff/pending lists it under atspeed_test_coverage
atspeed-patterns-check:
	@for file in $(ATSPEED_FILES); do \
	  test -s $(PATTERNS)/$$file || { echo "atspeed-patterns: no $(PATTERNS)/$$file"; exit 1; }; \
	done
	@for section in $(ATSPEED_SECTIONS); do \
	  grep -q "$$section" $(PATTERNS)/report_atspeed.txt || { echo "atspeed-patterns: report section $$section missing"; exit 1; }; \
	done
	@grep -E "^(faults total|stuck_at_classes|mask_list flops|fault_coverage|test_coverage|patterns atspeed|class atspeed)" \
	  $(PATTERNS)/report_atspeed.txt
	@coverage=$$(awk '$$1 == "test_coverage" && $$2 == "atspeed" {print $$3}' $(PATTERNS)/report_atspeed.txt); \
	test -n "$$coverage" || { echo "atspeed-patterns: no at-speed test coverage in the report"; exit 1; }; \
	if awk -v value="$$coverage" -v limit=$(ATSPEED_MIN_TEST_COVERAGE) 'BEGIN {exit !(value + 0 >= limit)}'; then \
	  echo "atspeed-patterns: test coverage $$coverage%, target $(ATSPEED_MIN_TEST_COVERAGE)%: PASS"; \
	elif grep -q "^atspeed_test_coverage " signoff/pending 2> /dev/null; then \
	  echo "atspeed-patterns: test coverage $$coverage% below $(ATSPEED_MIN_TEST_COVERAGE)%: OPEN, listed in signoff/pending"; \
	else \
	  echo "atspeed-patterns: test coverage $$coverage% below $(ATSPEED_MIN_TEST_COVERAGE)%: FAIL"; exit 1; \
	fi
