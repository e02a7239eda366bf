ATSPEED_CHECK_PATTERNS ?= $(PATTERNS)/patterns_atspeed.txt
ATSPEED_CHECK_NAME = $(basename $(notdir $(ATSPEED_CHECK_PATTERNS)))
ATSPEED_CHECK_FAULT_FILE ?= $(PATTERNS)/faults_atspeed.txt
ATSPEED_CHECK_MASK ?= constraints/atspeed_mask.txt
ATSPEED_CHECK_DIR = $(CHECKS)/atspeed
ATSPEED_CHECK_BENCH = $(ATSPEED_CHECK_DIR)/bench
ATSPEED_CHECK_FAULTS = $(ATSPEED_CHECK_DIR)/faults
ATSPEED_CHECK_PERIODS ?= core_clk:893 apb_clk:10000
ATSPEED_CHECK_RUNS ?= 3
ATSPEED_CHECK_SLICE ?= 200
ATSPEED_CHECK_SERIAL_PER_CLOCK ?= 8
ATSPEED_CHECK_FAULT_COUNT ?= 24
ATSPEED_CHECK_FAULT_SEED ?= 1
# non-detecting patterns probed for each drawn fault, where 0 probes every pattern of its clock
ATSPEED_CHECK_CANDIDATES ?= 64
ATSPEED_CHECK_SIM_THREADS ?= 1
ATSPEED_CHECK_DETECT_THREADS ?= 4
ATSPEED_CHECK_DETECTS ?= $(PYTHON) scripts/atpg/atspeed_detects.py --top $(TOP) --simulator $(ATPG_SIMULATOR) \
  --threads $(ATSPEED_CHECK_DETECT_THREADS)
ATSPEED_CHECK_SOURCES = scripts/atspeed_bench.py scripts/pattern_bench.py scripts/scan_bench.py scripts/netlist.py
ATSPEED_CHECK_MODELS = -f $(CHECKS)/cells/cells.f $(MACRO_MODELS)

.PHONY: check-atspeed-patterns check-atspeed-faults atspeed-check-inputs

# one thread a run, as for the stuck-at pattern checks
check-atspeed-patterns check-atspeed-faults: SIM_THREADS = $(ATSPEED_CHECK_SIM_THREADS)

atspeed-check-inputs:
	@for file in $(FINAL_NETLIST) $(ATSPEED_CHECK_PATTERNS) $(ATSPEED_CHECK_MASK); do \
	  test -s $$file || { echo "atspeed: no $$file"; exit 1; }; \
	done

# keyed by content, so that another pattern folder with older files still rebuilds the testbenches
$(ATSPEED_CHECK_DIR)/inputs.key: $(FINAL_NETLIST) $(ATSPEED_CHECK_PATTERNS) $(ATSPEED_CHECK_MASK) $(ATSPEED_CHECK_SOURCES) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# both testbenches, the in-place data cut into slices of ATSPEED_CHECK_SLICE patterns, and the serial sample
$(ATSPEED_CHECK_BENCH)/done: $(ATSPEED_CHECK_DIR)/inputs.key
	@rm -rf $(ATSPEED_CHECK_BENCH)
	$(PYTHON) scripts/atspeed_bench.py write --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --patterns $(ATSPEED_CHECK_PATTERNS) --mask $(ATSPEED_CHECK_MASK) $(foreach period,$(ATSPEED_CHECK_PERIODS),--period $(period)) \
	  --serial-per-clock $(ATSPEED_CHECK_SERIAL_PER_CLOCK) --slice $(ATSPEED_CHECK_SLICE) --out $(ATSPEED_CHECK_BENCH)
	@touch $@

# every pattern loaded in place and the sample shifted through the chains; then one flipped expected bit must
# fail the in-place run, two swapped flops must stop the serial run, and a mask list that names no scan flop must
# stop both, as must the mask list with the case's flop added, or taken out where it is already masked
check-atspeed-patterns: atspeed-check-inputs $(CHECKS)/cells/cells.f $(ATSPEED_CHECK_BENCH)/done
	@rm -rf $(ATSPEED_CHECK_DIR)/run $(ATSPEED_CHECK_DIR)/case
	@mkdir -p $(ATSPEED_CHECK_DIR)/run $(ATSPEED_CHECK_DIR)/case
	@status=0; name=$(ATSPEED_CHECK_NAME); start=$$(date +%s); \
	logs=$$(awk '{printf " --log $(ATSPEED_CHECK_DIR)/run/inplace_%d.log", NR}' $(ATSPEED_CHECK_BENCH)/$$name.inplace.slices); \
	awk '{print NR}' $(ATSPEED_CHECK_BENCH)/$$name.inplace.slices | while read run; do \
	  echo "$(NETLIST_SIM) $(ATSPEED_CHECK_MODELS) $(ATSPEED_CHECK_BENCH)/inplace_tb.sv $(FINAL_NETLIST) \
	    --top atspeed_inplace_tb +data=$(ATSPEED_CHECK_BENCH)/$$name.inplace.$$run.dat > $(ATSPEED_CHECK_DIR)/run/inplace_$$run.log 2>&1"; \
	done | xargs -d '\n' -P $(ATSPEED_CHECK_RUNS) -I{} sh -c {}; \
	$(PYTHON) scripts/atspeed_bench.py summary --name "$$name in place" --data $(ATSPEED_CHECK_BENCH)/$$name.inplace.dat $$logs \
	  --seconds $$(($$(date +%s) - start)) || status=1; \
	if [ -e $(ATSPEED_CHECK_BENCH)/$$name.serial.problems ]; then \
	  echo "atspeed: $$name serial FAIL, not run:"; head -5 $(ATSPEED_CHECK_BENCH)/$$name.serial.problems; status=1; \
	else \
	  start=$$(date +%s); log=$(ATSPEED_CHECK_DIR)/run/serial.log; \
	  $(NETLIST_SIM) $(ATSPEED_CHECK_MODELS) $(ATSPEED_CHECK_BENCH)/serial_tb.sv $(FINAL_NETLIST) \
	    --top atspeed_serial_tb +data=$(ATSPEED_CHECK_BENCH)/$$name.serial.dat > $$log 2>&1; \
	  $(PYTHON) scripts/atspeed_bench.py summary --name "$$name serial" --data $(ATSPEED_CHECK_BENCH)/$$name.serial.dat --log $$log \
	    --seconds $$(($$(date +%s) - start)) || status=1; \
	fi; \
	$(PYTHON) tests/cases/flip_pattern_bit.py --patterns $(ATSPEED_CHECK_PATTERNS) --out $(ATSPEED_CHECK_DIR)/case/flipped.txt \
	  --message $(ATSPEED_CHECK_DIR)/case/flipped.message || status=1; \
	$(PYTHON) scripts/atspeed_bench.py write --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --patterns $(ATSPEED_CHECK_DIR)/case/flipped.txt --mask $(ATSPEED_CHECK_MASK) --out $(ATSPEED_CHECK_DIR)/case > /dev/null || status=1; \
	scripts/expect_fail.sh $(ATSPEED_CHECK_DIR)/case/flipped.log "ATSPEED FAIL in place: 1 mismatches \(0 on load, 0 at launch\) in 3 patterns" \
	  $(NETLIST_SIM) $(ATSPEED_CHECK_MODELS) $(ATSPEED_CHECK_DIR)/case/inplace_tb.sv $(FINAL_NETLIST) \
	  --top atspeed_inplace_tb +data=$(ATSPEED_CHECK_DIR)/case/flipped.inplace.dat || status=1; \
	grep -q -x -F -f $(ATSPEED_CHECK_DIR)/case/flipped.message $(ATSPEED_CHECK_DIR)/case/flipped.log \
	  && echo "atspeed: the flipped bit was reported as $$(cat $(ATSPEED_CHECK_DIR)/case/flipped.message)" \
	  || { echo "atspeed: the flipped bit was not reported as $$(cat $(ATSPEED_CHECK_DIR)/case/flipped.message)"; status=1; }; \
	$(PYTHON) tests/cases/swap_chain_flops.py --patterns $(ATSPEED_CHECK_PATTERNS) --out $(ATSPEED_CHECK_DIR)/case/swapped.txt \
	  || status=1; \
	$(PYTHON) scripts/atspeed_bench.py write --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --patterns $(ATSPEED_CHECK_DIR)/case/swapped.txt --mask $(ATSPEED_CHECK_MASK) --out $(ATSPEED_CHECK_DIR)/case \
	  > $(ATSPEED_CHECK_DIR)/case/swapped.log 2>&1 || status=1; \
	grep -q "^chain 3 position 100: " $(ATSPEED_CHECK_DIR)/case/swapped.serial.problems 2> /dev/null \
	  && echo "atspeed: the swapped flops stopped the serial check, $$(head -1 $(ATSPEED_CHECK_DIR)/case/swapped.serial.problems)" \
	  || { echo "atspeed: the swapped flops were not reported (see $(ATSPEED_CHECK_DIR)/case/swapped.log)"; status=1; }; \
	scripts/expect_fail.sh $(ATSPEED_CHECK_DIR)/case/mask_unknown.log "atspeed_check_mask_unknown.txt: no_such_flop is not a scan flop on a chain" \
	  $(PYTHON) scripts/atspeed_bench.py write --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --patterns $(ATSPEED_CHECK_DIR)/case/flipped.txt --mask tests/cases/atspeed_check_mask_unknown.txt \
	  --out $(ATSPEED_CHECK_DIR)/case/mask_unknown || status=1; \
	awk 'FNR == NR {if ($$1 !~ /^#/ && NF) flop = $$0; next} $$1 == substr(flop, 1, index(flop, " ") - 1) {found = 1; next} \
	  {print} END {if (!found) print flop}' tests/cases/atspeed_check_mask_other.txt $(ATSPEED_CHECK_MASK) \
	  > $(ATSPEED_CHECK_DIR)/case/mask_other.txt; \
	scripts/expect_fail.sh $(ATSPEED_CHECK_DIR)/case/mask_other.log "the mask lines differ from $(ATSPEED_CHECK_DIR)/case/mask_other.txt" \
	  $(PYTHON) scripts/atspeed_bench.py write --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --patterns $(ATSPEED_CHECK_DIR)/case/flipped.txt --mask $(ATSPEED_CHECK_DIR)/case/mask_other.txt \
	  --out $(ATSPEED_CHECK_DIR)/case/mask_other || status=1; \
	exit $$status

# faulty netlist copies, each with one transition element on a cell pin, run on the pattern that the generator
# names as the fault's first detecting one and on a same-clock pattern that its fault simulation says does not
# detect it, ATSPEED_CHECK_RUNS at a time; the clean netlist runs both, with the sites probed, and one copy also runs
# the serial sample
check-atspeed-faults: atspeed-check-inputs $(CHECKS)/cells/cells.f $(ATSPEED_CHECK_BENCH)/done $(ATPG_SIMULATOR)
	@test -s $(ATSPEED_CHECK_FAULT_FILE) || { echo "atspeed: no $(ATSPEED_CHECK_FAULT_FILE)"; exit 1; }
	scripts/expect_fail.sh $(ATSPEED_CHECK_DIR)/faults_bad_line.log "atspeed_check_bad_line.txt:4: cannot parse" \
	  $(PYTHON) scripts/atspeed_faults.py draw --faults tests/cases/atspeed_check_bad_line.txt \
	  --patterns $(ATSPEED_CHECK_PATTERNS) --netlist $(FINAL_NETLIST) --top $(TOP) \
	  --serial-data $(ATSPEED_CHECK_BENCH)/$(ATSPEED_CHECK_NAME).serial.dat --out $(ATSPEED_CHECK_DIR)/faults_bad_line
	@test -s $(ATSPEED_CHECK_BENCH)/$(ATSPEED_CHECK_NAME).serial.dat || { echo "atspeed: no serial sample of $(ATSPEED_CHECK_PATTERNS)"; exit 1; }
	@rm -rf $(ATSPEED_CHECK_FAULTS)
	$(PYTHON) scripts/atspeed_faults.py draw --faults $(ATSPEED_CHECK_FAULT_FILE) --patterns $(ATSPEED_CHECK_PATTERNS) \
	  --netlist $(FINAL_NETLIST) --top $(TOP) --serial-data $(ATSPEED_CHECK_BENCH)/$(ATSPEED_CHECK_NAME).serial.dat \
	  --count $(ATSPEED_CHECK_FAULT_COUNT) --seed $(ATSPEED_CHECK_FAULT_SEED) --out $(ATSPEED_CHECK_FAULTS)
	$(ATSPEED_CHECK_DETECTS) --netlist $(FINAL_NETLIST) --patterns $(ATSPEED_CHECK_PATTERNS) --faults $(ATSPEED_CHECK_FAULTS)/faults.list \
	  --out $(ATSPEED_CHECK_FAULTS)/detects.txt > $(ATSPEED_CHECK_FAULTS)/detects.log 2>&1 || { tail -20 $(ATSPEED_CHECK_FAULTS)/detects.log; exit 1; }
	$(PYTHON) scripts/atspeed_faults.py prepare --patterns $(ATSPEED_CHECK_PATTERNS) --mask $(ATSPEED_CHECK_MASK) \
	  --detects $(ATSPEED_CHECK_FAULTS)/detects.txt --netlist $(FINAL_NETLIST) --top $(TOP) $(PATTERN_CHAIN_ARGS) \
	  --candidates $(ATSPEED_CHECK_CANDIDATES) --seed $(ATSPEED_CHECK_FAULT_SEED) --slice $(ATSPEED_CHECK_SLICE) --out $(ATSPEED_CHECK_FAULTS)
	@start=$$(date +%s); \
	logs=$$(awk '{printf " --log $(ATSPEED_CHECK_FAULTS)/clean_%d.log", NR}' $(ATSPEED_CHECK_FAULTS)/clean.inplace.slices); \
	awk '{print NR}' $(ATSPEED_CHECK_FAULTS)/clean.inplace.slices | while read run; do \
	  echo "$(NETLIST_SIM) $(ATSPEED_CHECK_MODELS) $(ATSPEED_CHECK_FAULTS)/probe_tb.sv $(FINAL_NETLIST) --top atspeed_inplace_tb \
	    +data=$(ATSPEED_CHECK_FAULTS)/clean.inplace.$$run.dat > $(ATSPEED_CHECK_FAULTS)/clean_$$run.log 2>&1"; \
	done | xargs -d '\n' -P $(ATSPEED_CHECK_RUNS) -I{} sh -c {}; \
	$(PYTHON) scripts/atspeed_faults.py select --seed $(ATSPEED_CHECK_FAULT_SEED) --serial-data $(ATSPEED_CHECK_BENCH)/$(ATSPEED_CHECK_NAME).serial.dat $$logs \
	  --out $(ATSPEED_CHECK_FAULTS) || exit 1; \
	while read name mode kind pattern; do \
	  if [ $$mode = inplace ]; then data=$(ATSPEED_CHECK_FAULTS)/$${name}_$$kind.dat; else data=$(ATSPEED_CHECK_BENCH)/$(ATSPEED_CHECK_NAME).serial.dat; fi; \
	  echo "$(NETLIST_SIM) -D ATSPEED_FAULT $(ATSPEED_CHECK_MODELS) $(ATSPEED_CHECK_BENCH)/$${mode}_tb.sv $(ATSPEED_CHECK_FAULTS)/$$name.v \
	    --top atspeed_$${mode}_tb +data=$$data > $(ATSPEED_CHECK_FAULTS)/$${name}_$${mode}_$$kind.log 2>&1"; \
	done < $(ATSPEED_CHECK_FAULTS)/runs.txt | xargs -d '\n' -P $(ATSPEED_CHECK_RUNS) -I{} sh -c {}; \
	$(PYTHON) scripts/atspeed_faults.py judge --serial-data $(ATSPEED_CHECK_BENCH)/$(ATSPEED_CHECK_NAME).serial.dat $$logs \
	  --out $(ATSPEED_CHECK_FAULTS); status=$$?; \
	echo "atspeed faults: $$(($$(date +%s) - start)) s of simulation"; \
	exit $$status
