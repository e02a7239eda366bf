PATTERNS ?= build/patterns
PATTERN_FILES = $(PATTERNS)/patterns_forced.txt $(PATTERNS)/patterns_held.txt
PATTERN_FAULT_FILE ?= $(PATTERNS)/faults.txt
PATTERN_CHECKS = $(CHECKS)/patterns
PATTERN_BENCH = $(PATTERN_CHECKS)/bench
PATTERN_CHAIN_ARGS = --clock core_clk:0-15 --clock apb_clk:16
PATTERN_RUNS ?= 3
PATTERN_SERIAL_PER_CLOCK ?= 8
PATTERN_FAULT_COUNT ?= 20
PATTERN_FAULT_SEED ?= 1
PATTERN_SIM_THREADS ?= 1
PATTERN_BENCH_SOURCES = scripts/pattern_bench.py scripts/shift_step_patterns.py scripts/scan_bench.py scripts/netlist.py

.PHONY: check-patterns check-pattern-faults pattern-inputs

# One thread a run, because the parallel load ran slower on four (21.1 s against 13.4 s for 50 patterns), and
# the patterns are shared out over PATTERN_RUNS runs instead.
check-patterns check-pattern-faults: SIM_THREADS = $(PATTERN_SIM_THREADS)

# a pattern file with one shift step as its capture, which needs no model of the logic
$(PATTERN_CHECKS)/shift_step.txt: $(FINAL_NETLIST) $(PATTERN_BENCH_SOURCES)
	$(PYTHON) scripts/shift_step_patterns.py --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) --out $@

# both testbenches and the pattern data in their order, with each file's patterns cut into PATTERN_RUNS slices
$(PATTERN_BENCH)/done: $(FINAL_NETLIST) $(PATTERN_FILES) $(PATTERN_CHECKS)/shift_step.txt $(PATTERN_BENCH_SOURCES)
	@rm -rf $(PATTERN_BENCH)
	$(PYTHON) scripts/pattern_bench.py --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  $(foreach file,$(PATTERN_FILES) $(PATTERN_CHECKS)/shift_step.txt,--patterns $(file)) \
	  --serial $(PATTERNS)/patterns_forced.txt --serial $(PATTERN_CHECKS)/shift_step.txt \
	  --serial-per-clock $(PATTERN_SERIAL_PER_CLOCK) --runs $(PATTERN_RUNS) --out $(PATTERN_BENCH)
	@touch $@

pattern-inputs:
	@for file in $(FINAL_NETLIST) $(PATTERN_FILES); do \
	  test -s $$file || { echo "patterns: no $$file"; exit 1; }; \
	done

# the shift step through both testbenches, every pattern of both files loaded in place, and the forced file's
# sample shifted through the chains; then the parallel check must fail on one flipped expected bit
check-patterns: pattern-inputs $(CHECKS)/cells/cells.f $(PATTERN_BENCH)/done
	@rm -rf $(PATTERN_CHECKS)/run $(PATTERN_CHECKS)/case
	@mkdir -p $(PATTERN_CHECKS)/run $(PATTERN_CHECKS)/case
	@status=0; \
	for name in shift_step patterns_forced patterns_held; do \
	  start=$$(date +%s); logs=; run=0; \
	  while read first last; do \
	    run=$$((run + 1)); log=$(PATTERN_CHECKS)/run/parallel_$${name}_$$run.log; logs="$$logs --log $$log"; \
	    $(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) $(PATTERN_BENCH)/parallel_tb.sv $(FINAL_NETLIST) \
	      --top parallel_tb +data=$(PATTERN_BENCH)/$$name.parallel.dat +first=$$first +last=$$last > $$log 2>&1 & \
	  done < $(PATTERN_BENCH)/$$name.slices; \
	  wait; \
	  $(PYTHON) scripts/pattern_summary.py --name "$$name parallel" --data $(PATTERN_BENCH)/$$name.parallel.dat $$logs \
	    --seconds $$(($$(date +%s) - start)) || status=1; \
	done; \
	for name in shift_step patterns_forced; do \
	  if [ -e $(PATTERN_BENCH)/$$name.serial.problems ]; then \
	    echo "patterns: $$name serial FAIL, not run:"; \
	    head -5 $(PATTERN_BENCH)/$$name.serial.problems; status=1; continue; \
	  fi; \
	  start=$$(date +%s); log=$(PATTERN_CHECKS)/run/serial_$$name.log; \
	  $(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) $(PATTERN_BENCH)/serial_tb.sv $(FINAL_NETLIST) \
	    --top serial_tb +data=$(PATTERN_BENCH)/$$name.serial.dat > $$log 2>&1; \
	  $(PYTHON) scripts/pattern_summary.py --name "$$name serial" --data $(PATTERN_BENCH)/$$name.serial.dat --log $$log \
	    --seconds $$(($$(date +%s) - start)) || status=1; \
	done; \
	$(PYTHON) tests/cases/flip_pattern_bit.py --patterns $(PATTERNS)/patterns_forced.txt --out $(PATTERN_CHECKS)/case/flipped.txt \
	  --message $(PATTERN_CHECKS)/case/flipped.message || status=1; \
	$(PYTHON) scripts/pattern_bench.py --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --patterns $(PATTERN_CHECKS)/case/flipped.txt --out $(PATTERN_CHECKS)/case > /dev/null || status=1; \
	scripts/expect_fail.sh $(PATTERN_CHECKS)/case/flipped.log "PATTERNS FAIL parallel: 1 mismatches \(0 on load\) in 3 patterns" \
	  $(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) $(PATTERN_CHECKS)/case/parallel_tb.sv $(FINAL_NETLIST) \
	  --top parallel_tb +data=$(PATTERN_CHECKS)/case/flipped.parallel.dat || status=1; \
	grep -q -x -F -f $(PATTERN_CHECKS)/case/flipped.message $(PATTERN_CHECKS)/case/flipped.log \
	  && echo "patterns: the flipped bit was reported as $$(cat $(PATTERN_CHECKS)/case/flipped.message)" \
	  || { echo "patterns: the flipped bit was not reported as $$(cat $(PATTERN_CHECKS)/case/flipped.message)"; status=1; }; \
	$(PYTHON) tests/cases/swap_chain_flops.py --patterns $(PATTERNS)/patterns_forced.txt --out $(PATTERN_CHECKS)/case/swapped.txt \
	  || status=1; \
	$(PYTHON) scripts/pattern_bench.py --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --serial $(PATTERN_CHECKS)/case/swapped.txt --out $(PATTERN_CHECKS)/case > $(PATTERN_CHECKS)/case/swapped.log 2>&1 || status=1; \
	grep -q "^chain 3 position 100: " $(PATTERN_CHECKS)/case/swapped.serial.problems 2> /dev/null \
	  && echo "patterns: the swapped flops stopped the serial check, $$(head -1 $(PATTERN_CHECKS)/case/swapped.serial.problems)" \
	  || { echo "patterns: the swapped flops were not reported (see $(PATTERN_CHECKS)/case/swapped.log)"; status=1; }; \
	exit $$status

# faulty netlist copies, each with one pin stuck, run on the pattern that the generator says detects it first,
# PATTERN_RUNS at a time, and one of them also through the serial sample; the patterns of the parallel check
# do not depend on each other, so a copy that fails one of them fails the whole check
check-pattern-faults: pattern-inputs $(CHECKS)/cells/cells.f $(PATTERN_BENCH)/done
	@test -s $(PATTERN_FAULT_FILE) || { echo "patterns: no $(PATTERN_FAULT_FILE)"; exit 1; }
	scripts/expect_fail.sh $(PATTERN_CHECKS)/faults_bad_line.log "faults_bad_line.txt:4: cannot parse" \
	  $(PYTHON) scripts/pattern_faults.py draw --faults tests/cases/faults_bad_line.txt --netlist $(FINAL_NETLIST) \
	  --top $(TOP) --serial-data $(PATTERN_BENCH)/patterns_forced.serial.dat --out $(PATTERN_CHECKS)/faults_bad_line
	@test -s $(PATTERN_BENCH)/patterns_forced.serial.dat || { echo "patterns: no serial sample of the forced file"; exit 1; }
	@rm -rf $(PATTERN_CHECKS)/faults
	$(PYTHON) scripts/pattern_faults.py draw --faults $(PATTERN_FAULT_FILE) --netlist $(FINAL_NETLIST) --top $(TOP) \
	  $(foreach model,$(MACRO_MODELS),--macro-model $(model)) --serial-data $(PATTERN_BENCH)/patterns_forced.serial.dat \
	  --count $(PATTERN_FAULT_COUNT) --seed $(PATTERN_FAULT_SEED) --out $(PATTERN_CHECKS)/faults
	@start=$$(date +%s); \
	while read name mode treatment first rest; do \
	  range=; if [ $$mode = parallel ]; then range="+first=$$first +last=$$first"; fi; \
	  echo "$(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) $(PATTERN_BENCH)/$${mode}_tb.sv \
	    $(PATTERN_CHECKS)/faults/$$name.v --top $${mode}_tb +data=$(PATTERN_BENCH)/patterns_$$treatment.$$mode.dat $$range \
	    > $(PATTERN_CHECKS)/faults/$${name}_$${mode}_$$treatment.log 2>&1"; \
	done < $(PATTERN_CHECKS)/faults/runs.txt | xargs -d '\n' -P $(PATTERN_RUNS) -I{} sh -c {}; \
	$(PYTHON) scripts/pattern_faults.py judge --out $(PATTERN_CHECKS)/faults; status=$$?; \
	echo "pattern faults: $$(($$(date +%s) - start)) s of simulation"; \
	exit $$status
