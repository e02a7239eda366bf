BUILD ?= build/fersmite_vp
RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC ?= constraints/fersmite_vp.sdc
PNR ?= laypnr -exit -no_splash
PYTHON ?= python3
TOP ?= fersmite_vp

FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_DB ?= $(BUILD)/final.odb
SIGNOFF_PARASITICS ?= build/signoff/fersmite_vp/parasitics
SCAN_CHAINS ?=
BENCH_LOGS ?= build/bench/*.log
SIGNOFF_REPORT ?= build/signoff/fersmite_vp/report.json
CHECKS ?= build/checks
CHECK_RTL ?= $(RTL)

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 3600
SIM = timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
NETLIST_SIM = $(SIM) -nospecify

MACRO_MODELS = tb/models/fakeram7_256x34.sv tb/models/fakeram7_256x32.sv
FAULT_MODELS = tests/models/fakeram7_fault.sv
MBIST_STUCK ?= distance:11:200:33 confidence:2
BYPASS_REGISTERS ?= 20
SCAN_CHAIN_ARGS = $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS),--clock core_clk:0-15 --clock apb_clk:16)

CLOCK_CORNERS ?= SS TT FF
CLOCK_MODES ?= func shift capture mbist
CLOCK_MAX_INSERTION_PS ?= 380
CLOCK_MAX_SKEW_PS ?= 60
SLVT_MAX_PCT ?= 28
LATENCY_CYCLES ?= 6
CAPTURE_CASE_REGISTER ?= u_tables.g_dist[9].u_bank.bypass[4]
MBIST_CASE_MACRO ?= u_tables.g_conf[1].u_bank.u_macro
SPARE_CASE_GROUPS ?= 3
SPARE_CASE_EXTEND ?= 16 16 3 11

.PHONY: checks check-scan check-scan-capture check-reset check-mbist check-clock check-vt check-latency check-script-cases check-store-disable-timing \
  check-bypass-disable-timing check-spare-cases check-scan-en-settling check-atspeed-mask

checks: check-scan check-scan-capture check-reset check-mbist check-clock check-vt check-latency check-scan-en-settling \
  check-atspeed-mask

# kit cell models, with the LVT and SLVT names mapped onto them
$(CHECKS)/cells/cells.f: $(FINAL_NETLIST) scripts/cell_models.py scripts/netlist.py
	$(PYTHON) scripts/cell_models.py --netlist $(FINAL_NETLIST) --top $(TOP) \
	  --macro fakeram7_256x34 --macro fakeram7_256x32 --out $(CHECKS)/cells
$(CHECKS)/kit_cells/cells.f: scripts/cell_models.py scripts/netlist.py
	$(PYTHON) scripts/cell_models.py --out $(CHECKS)/kit_cells

# scan shift through every chain
check-scan: $(CHECKS)/cells/cells.f
	$(PYTHON) scripts/scan_bench.py --netlist $(FINAL_NETLIST) --top $(TOP) --out $(CHECKS)/scan $(SCAN_CHAIN_ARGS)
	$(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) $(CHECKS)/scan/scan_tb.sv $(FINAL_NETLIST) \
	  --top scan_tb > $(CHECKS)/scan/scan.log 2>&1 || (tail -30 $(CHECKS)/scan/scan.log; exit 1)
	@grep -q "^SCAN PASS" $(CHECKS)/scan/scan.log
	@grep "^chain" $(CHECKS)/scan/scan.log; echo "scan: every chain shifts"

# captures through every SRAM wrapper's bypass register, each against the input fold of the macro's inputs
check-scan-capture: $(CHECKS)/cells/cells.f
	$(PYTHON) scripts/scan_bench.py --netlist $(FINAL_NETLIST) --top $(TOP) --out $(CHECKS)/capture $(SCAN_CHAIN_ARGS) \
	  --bypass-registers $(BYPASS_REGISTERS)
	$(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) $(CHECKS)/capture/capture_tb.sv $(FINAL_NETLIST) \
	  --top capture_tb > $(CHECKS)/capture/capture.log 2>&1 || (tail -30 $(CHECKS)/capture/capture.log; exit 1)
	@grep -q "^CAPTURE PASS" $(CHECKS)/capture/capture.log
	@grep "^bypass" $(CHECKS)/capture/capture.log; echo "capture: every bypass register captured its input fold"

# no unknown control output after both resets, on the netlist and on the RTL
check-reset: $(CHECKS)/cells/cells.f $(CHECKS)/kit_cells/cells.f
	@mkdir -p $(CHECKS)/reset
	$(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) tests/reset_tb.sv $(FINAL_NETLIST) \
	  --top reset_tb > $(CHECKS)/reset/netlist.log 2>&1 || (tail -30 $(CHECKS)/reset/netlist.log; exit 1)
	@grep -q "^RESET PASS" $(CHECKS)/reset/netlist.log
	$(SIM) -f $(CHECKS)/kit_cells/cells.f $(CHECK_RTL) $(MACRO_MODELS) tests/reset_tb.sv \
	  --top reset_tb > $(CHECKS)/reset/rtl.log 2>&1 || (tail -30 $(CHECKS)/reset/rtl.log; exit 1)
	@grep -q "^RESET PASS" $(CHECKS)/reset/rtl.log
	@echo "reset: no unknown control output on the netlist or the RTL"

# memory BIST over all 20 macros, clean with the access count of every pass, and with each stuck bit in turn
check-mbist: $(CHECKS)/cells/cells.f
	$(PYTHON) scripts/mbist_macros.py --netlist $(FINAL_NETLIST) --top $(TOP) $(foreach spec,$(MBIST_STUCK),--stuck $(spec)) \
	  --out $(CHECKS)/mbist
	$(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) -D MBIST_TAPS -I $(CHECKS)/mbist tests/mbist_tb.sv $(FINAL_NETLIST) \
	  -f $(CHECKS)/mbist/clean.args --top mbist_tb > $(CHECKS)/mbist/clean.log 2>&1 || (tail -30 $(CHECKS)/mbist/clean.log; exit 1)
	@grep -q "^MBIST PASS" $(CHECKS)/mbist/clean.log
	$(PYTHON) scripts/mbist_macros.py --netlist $(FINAL_NETLIST) --top $(TOP) --access-log $(CHECKS)/mbist/clean.log \
	  --out $(CHECKS)/mbist
	@grep -h "^MBIST" $(CHECKS)/mbist/clean.log
	@status=0; for spec in $(MBIST_STUCK); do name=stuck_$$(echo $$spec | tr : _); \
	  $(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(FAULT_MODELS) tests/mbist_tb.sv $(FINAL_NETLIST) \
	    -f $(CHECKS)/mbist/$$name.args --top mbist_tb > $(CHECKS)/mbist/$$name.log 2>&1 || { status=1; tail -30 $(CHECKS)/mbist/$$name.log; }; \
	  grep -q "^MBIST PASS" $(CHECKS)/mbist/$$name.log || status=1; \
	  grep -h "^MBIST" $(CHECKS)/mbist/$$name.log | sed "s/^/$$spec: /"; \
	done; exit $$status

# insertion delay, skew and clock pin slew at each corner and mode
check-clock:
	@mkdir -p $(CHECKS)/clock
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  SIGNOFF_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DESIGN=$(FINAL_DB) CLOCK_SDC=$(SDC) CLOCK_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	  CLOCK_REPORT=$(CHECKS)/clock/$${mode}_$$corner.rpt CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
	  CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) $(PNR) -threads $(PNR_THREADS) scripts/clock_tree.tcl \
	  > $(CHECKS)/clock/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(clock tree|$$mode $$corner)" $(CHECKS)/clock/$${mode}_$$corner.log || { status=1; tail -5 $(CHECKS)/clock/$${mode}_$$corner.log; }; \
	done; done; exit $$status

# Every timed mode holds scan_en constant, so its fall before the launch pulse and its rise after the capture pulse
# are timed here: each scan-enable pin at SS with sign-off's parasitics, against one slow cycle. The check must fail
# on a copy of the parasitics whose scan_en leaf nets carry SCAN_EN_CASE_SCALE times their resistance, and on a
# parasitics file that is missing.
SCAN_EN_CYCLE_PS ?= 10000
SCAN_EN_CASE_SCALE ?= 200
SCAN_EN_SETTLING = $(CHECKS)/scan_en_settling
check-scan-en-settling:
	@rm -rf $(SCAN_EN_SETTLING) && mkdir -p $(SCAN_EN_SETTLING)
	SETTLING_DB=$(FINAL_DB) SETTLING_SPEF=$(SIGNOFF_PARASITICS)/SS.spef SETTLING_SDC="$(SDC)" \
	  SETTLING_CYCLE_PS=$(SCAN_EN_CYCLE_PS) SETTLING_REPORT=$(SCAN_EN_SETTLING)/settling.rpt \
	  $(PNR) -threads $(PNR_THREADS) scripts/scan_en_settling.tcl > $(SCAN_EN_SETTLING)/settling.log 2>&1; status=$$?; \
	  grep "^scan_en settling" $(SCAN_EN_SETTLING)/settling.log || { status=1; tail -5 $(SCAN_EN_SETTLING)/settling.log; }; \
	  exit $$status
	$(PYTHON) tests/cases/scan_en_slow_tree.py $(SIGNOFF_PARASITICS)/SS.spef $(SCAN_EN_SETTLING)/slow_tree_SS.spef \
	  --scale $(SCAN_EN_CASE_SCALE)
	scripts/expect_fail.sh $(SCAN_EN_SETTLING)/slow_tree.log \
	  "^scan_en settling: worst arrival .* against [0-9]+ ps, [0-9]+ pins .*: FAIL$$" \
	  env SETTLING_DB=$(FINAL_DB) SETTLING_SPEF=$(SCAN_EN_SETTLING)/slow_tree_SS.spef SETTLING_SDC="$(SDC)" \
	  SETTLING_CYCLE_PS=$(SCAN_EN_CYCLE_PS) SETTLING_REPORT=$(SCAN_EN_SETTLING)/slow_tree.rpt \
	  $(PNR) -threads $(PNR_THREADS) scripts/scan_en_settling.tcl
	@rm -f $(SCAN_EN_SETTLING)/slow_tree_SS.spef
	scripts/expect_fail.sh $(SCAN_EN_SETTLING)/no_spef.log "^scan_en settling: no file $(SCAN_EN_SETTLING)/missing.spef$$" \
	  env SETTLING_DB=$(FINAL_DB) SETTLING_SPEF=$(SCAN_EN_SETTLING)/missing.spef SETTLING_SDC="$(SDC)" \
	  SETTLING_CYCLE_PS=$(SCAN_EN_CYCLE_PS) SETTLING_REPORT=$(SCAN_EN_SETTLING)/no_spef.rpt \
	  $(PNR) -threads $(PNR_THREADS) scripts/scan_en_settling.tcl

# The atspeed constraints read the at-speed mask list, and must stop on a list that names a flop not in the netlist.
# The committed list must read cleanly, and the worst slacks of that reading at SS are printed beside it.
ATSPEED_MASK_SDC ?= $(SDC) eco/spares_tied.sdc
ATSPEED_MASK = $(CHECKS)/atspeed_mask
check-atspeed-mask:
	@rm -rf $(ATSPEED_MASK) && mkdir -p $(ATSPEED_MASK)
	scripts/expect_fail.sh $(ATSPEED_MASK)/unknown_mask.log "atspeed_view_unknown_mask.txt line [0-9]+: .* is not a cell of the netlist" \
	  env AT_SPEED_MASK=tests/cases/atspeed_view_unknown_mask.txt MASK_DB=$(FINAL_DB) MASK_SPEF=$(SIGNOFF_PARASITICS)/SS.spef \
	  MASK_SDC="$(ATSPEED_MASK_SDC)" $(PNR) -threads $(PNR_THREADS) tests/cases/atspeed_view_mask_read.tcl
	MASK_DB=$(FINAL_DB) MASK_SPEF=$(SIGNOFF_PARASITICS)/SS.spef MASK_SDC="$(ATSPEED_MASK_SDC)" \
	  $(PNR) -threads $(PNR_THREADS) tests/cases/atspeed_view_mask_read.tcl > $(ATSPEED_MASK)/committed.log 2>&1 \
	  || { tail -5 $(ATSPEED_MASK)/committed.log; exit 1; }
	@test $$(grep -c "^atspeed mask: constraints/atspeed_mask.txt read with" $(ATSPEED_MASK)/committed.log) = 2
	@grep "^atspeed mask" $(ATSPEED_MASK)/committed.log

check-vt:
	$(PYTHON) scripts/vt_share.py $(FINAL_NETLIST) --top $(TOP) --max-slvt-pct $(SLVT_MAX_PCT)

check-latency:
	$(PYTHON) scripts/bench_latency.py --log '$(BENCH_LOGS)' --report $(SIGNOFF_REPORT) --cycles $(LATENCY_CYCLES)

# each check seen to fail on a bad input of its own
check-script-cases: $(CHECKS)/kit_cells/cells.f $(CHECKS)/cells/cells.f check-spare-cases
	@mkdir -p $(CHECKS)/cases/scan
	$(PYTHON) scripts/cell_models.py --netlist tests/cases/scan_lost_enable.v --top $(TOP) --out $(CHECKS)/cases/cells
	$(PYTHON) scripts/scan_bench.py --netlist tests/cases/scan_lost_enable.v --top $(TOP) \
	  --clock core_clk:0-15 --clock apb_clk:16 --out $(CHECKS)/cases/scan
	scripts/expect_fail.sh $(CHECKS)/cases/scan.log "SCAN FAIL" $(NETLIST_SIM) \
	  -f $(CHECKS)/cases/cells/cells.f $(CHECKS)/cases/scan/scan_tb.sv tests/cases/scan_lost_enable.v --top scan_tb
	@grep -q "^ERROR chain 9 " $(CHECKS)/cases/scan.log
	@! grep "^ERROR chain" $(CHECKS)/cases/scan.log | grep -v "^ERROR chain 9 "
	$(PYTHON) tests/cases/tie_pin.py --netlist $(FINAL_NETLIST) --instance '$(CAPTURE_CASE_REGISTER)' --pin D \
	  --out $(CHECKS)/cases/capture_tied.v
	$(PYTHON) scripts/scan_bench.py --netlist $(CHECKS)/cases/capture_tied.v --top $(TOP) --out $(CHECKS)/cases/capture \
	  $(SCAN_CHAIN_ARGS) --bypass-registers $(BYPASS_REGISTERS)
	scripts/expect_fail.sh $(CHECKS)/cases/capture.log "CAPTURE FAIL" $(NETLIST_SIM) -f $(CHECKS)/cells/cells.f $(MACRO_MODELS) \
	  $(CHECKS)/cases/capture/capture_tb.sv $(CHECKS)/cases/capture_tied.v --top capture_tb
	@grep "^ERROR capture" $(CHECKS)/cases/capture.log | grep -q -F " $(CAPTURE_CASE_REGISTER) "
	@! grep "^ERROR capture" $(CHECKS)/cases/capture.log | grep -v -F "$(CAPTURE_CASE_REGISTER) "
	$(PYTHON) tests/cases/tie_pin.py --netlist $(FINAL_NETLIST) --instance '$(MBIST_CASE_MACRO)' --pin ce_in \
	  --out $(CHECKS)/cases/mbist_unreached.v
	$(PYTHON) scripts/mbist_macros.py --netlist $(CHECKS)/cases/mbist_unreached.v --top $(TOP) --out $(CHECKS)/cases/mbist_taps
	scripts/expect_fail.sh $(CHECKS)/cases/mbist_unreached.log "MBIST FAIL" $(NETLIST_SIM) -f $(CHECKS)/cells/cells.f \
	  $(MACRO_MODELS) -D MBIST_TAPS -I $(CHECKS)/cases/mbist_taps tests/mbist_tb.sv $(CHECKS)/cases/mbist_unreached.v \
	  -f $(CHECKS)/cases/mbist_taps/clean.args --top mbist_tb
	scripts/expect_fail.sh $(CHECKS)/cases/mbist_access.log "passes not reached as planned" \
	  $(PYTHON) scripts/mbist_macros.py --netlist $(CHECKS)/cases/mbist_unreached.v --top $(TOP) \
	  --access-log $(CHECKS)/cases/mbist_unreached.log --out $(CHECKS)/cases/mbist_taps
	@test $$(grep -c -F "not reached: $(MBIST_CASE_MACRO) " $(CHECKS)/cases/mbist_taps/access.txt) = 14
	@! grep "^not reached" $(CHECKS)/cases/mbist_taps/access.txt | grep -v -F "$(MBIST_CASE_MACRO) "
	scripts/expect_fail.sh $(CHECKS)/cases/reset.log "ERROR .*pd_valid" $(SIM) \
	  -f $(CHECKS)/kit_cells/cells.f tests/cases/reset_unknown.sv tests/reset_tb.sv --top reset_tb
	scripts/expect_fail.sh $(CHECKS)/cases/mbist.log "fail bits 40000, expected 00000" $(SIM) \
	  -f $(CHECKS)/kit_cells/cells.f $(RTL) $(FAULT_MODELS) tests/mbist_tb.sv \
	  -f tests/cases/mbist_expect_clean.args --top mbist_tb
	scripts/expect_fail.sh $(CHECKS)/cases/vt.log "SLVT 66.67% of cells, above" \
	  $(PYTHON) scripts/vt_share.py tests/cases/vt_slvt_heavy.v --top $(TOP) --max-slvt-pct $(SLVT_MAX_PCT)
	scripts/expect_fail.sh $(CHECKS)/cases/latency.log "7 cycles from rename to prediction" \
	  $(PYTHON) scripts/bench_latency.py --log tests/cases/latency_seven.log --cycles $(LATENCY_CYCLES)
	# the slew case reads the placement estimate, since CI has no sign-off parasitics: its 5 ps limit lies below
	# any clock pin slew of either; a named parasitics file that is missing must stop the check
	scripts/expect_fail.sh $(CHECKS)/cases/clock.log "above the SDC's clock-path transition" env SIGNOFF_MODE=func \
	  CLOCK_CORNER=SS CLOCK_DESIGN=$(FINAL_DB) CLOCK_SDC=tests/cases/clock_slew_limit.sdc \
	  CLOCK_REPORT=$(CHECKS)/cases/clock.rpt CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
	  CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) $(PNR) -threads $(PNR_THREADS) scripts/clock_tree.tcl
	scripts/expect_fail.sh $(CHECKS)/cases/clock_no_spef.log "clock tree: no parasitics file $(CHECKS)/cases/missing.spef" \
	  env SIGNOFF_MODE=func CLOCK_CORNER=SS CLOCK_DESIGN=$(FINAL_DB) CLOCK_SDC=$(SDC) CLOCK_SPEF=$(CHECKS)/cases/missing.spef \
	  CLOCK_REPORT=$(CHECKS)/cases/clock_no_spef.rpt CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
	  CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) $(PNR) -threads $(PNR_THREADS) scripts/clock_tree.tcl
	@echo "cases: every check failed on its bad input"

# spare groups and chain-end flops added as an ECO adds them: the chains must shift with their new lengths and
# the spare flops be named; a flop on no chain that is no spare must stop the check, even one named as a spare
SPARE_CASES = $(CHECKS)/cases/spare
SPARE_CASE_CHAIN_ARGS = --clock core_clk:0-15 --clock apb_clk:16
check-spare-cases:
	@mkdir -p $(SPARE_CASES)
	$(PYTHON) tests/cases/spare_cells.py --netlist $(FINAL_NETLIST) --top $(TOP) --groups $(SPARE_CASE_GROUPS) \
	  $(foreach chain,$(SPARE_CASE_EXTEND),--extend $(chain)) --out $(SPARE_CASES)/spare_cells.v
	$(PYTHON) scripts/cell_models.py --netlist $(SPARE_CASES)/spare_cells.v --top $(TOP) \
	  --macro fakeram7_256x34 --macro fakeram7_256x32 --out $(SPARE_CASES)/cells
	$(PYTHON) scripts/scan_bench.py --netlist $(FINAL_NETLIST) --top $(TOP) --out $(SPARE_CASES)/base \
	  $(SPARE_CASE_CHAIN_ARGS) > $(SPARE_CASES)/base.log
	$(PYTHON) scripts/scan_bench.py --netlist $(SPARE_CASES)/spare_cells.v --top $(TOP) --out $(SPARE_CASES)/scan \
	  $(SPARE_CASE_CHAIN_ARGS) > $(SPARE_CASES)/scan_bench.log
	@awk -v extend="$(SPARE_CASE_EXTEND)" 'BEGIN {count = split(extend, list, " "); for (i = 1; i <= count; i++) added[list[i]]++} \
	  FNR == NR && /^scan: chain / {base[$$3] = $$6; next} \
	  /^scan: chain / {seen++; if ($$6 != base[$$3] + added[$$3]) {bad++; print "spare cases: chain " $$3 " has " $$6 " flops, expected " base[$$3] + added[$$3]} \
	    else if (added[$$3]) print "spare cases: chain " $$3 " from " base[$$3] " to " $$6 " flops"} \
	  END {exit bad || seen != length(base) || seen == 0}' $(SPARE_CASES)/base.log $(SPARE_CASES)/scan_bench.log
	@cells=$$(grep -c "^ [A-Za-z0-9_]* spare_g[0-9]*_[a-z0-9_]* (" $(SPARE_CASES)/spare_cells.v); \
	flops=$$(for group in $$(seq 0 $$(($(SPARE_CASE_GROUPS) - 1))); do printf " spare_g%02d_flop" $$group; done); \
	grep -x "scan: $$cells spare cells, $(SPARE_CASE_GROUPS) of them spare scan flops on no chain:$$flops" \
	  $(SPARE_CASES)/scan_bench.log || { echo "spare cases: the spare flops were not named as spares"; tail -1 $(SPARE_CASES)/scan_bench.log; exit 1; }
	$(NETLIST_SIM) -f $(SPARE_CASES)/cells/cells.f $(MACRO_MODELS) $(SPARE_CASES)/scan/scan_tb.sv $(SPARE_CASES)/spare_cells.v \
	  --top scan_tb > $(SPARE_CASES)/scan.log 2>&1 || (tail -30 $(SPARE_CASES)/scan.log; exit 1)
	@grep -q "^SCAN PASS" $(SPARE_CASES)/scan.log && echo "spare cases: every chain shifts with the spare cells in"
	$(PYTHON) tests/cases/spare_cells.py --netlist $(FINAL_NETLIST) --top $(TOP) --groups 1 --loose eco_loose_flop \
	  --out $(SPARE_CASES)/loose_flop.v
	scripts/expect_fail.sh $(SPARE_CASES)/loose_flop.log "^scan: 1 scan flops are on no chain, such as eco_loose_flop$$" \
	  $(PYTHON) scripts/scan_bench.py --netlist $(SPARE_CASES)/loose_flop.v --top $(TOP) --out $(SPARE_CASES)/loose \
	  $(SPARE_CASE_CHAIN_ARGS)
	$(PYTHON) tests/cases/spare_cells.py --netlist $(FINAL_NETLIST) --top $(TOP) --groups 1 --loose spare_g01_flop \
	  --out $(SPARE_CASES)/clocked_spare.v
	scripts/expect_fail.sh $(SPARE_CASES)/clocked_spare.log "such as spare_g01_flop \(spare_g01_flop is named as a spare, but its input" \
	  $(PYTHON) scripts/scan_bench.py --netlist $(SPARE_CASES)/clocked_spare.v --top $(TOP) --out $(SPARE_CASES)/clocked \
	  $(SPARE_CASE_CHAIN_ARGS)

# the store_disable run of the patched testbench must fail on copies of the patched source that take
# store_disable one cycle early or one cycle late
STORE_DISABLE_SOURCE ?= build/fersmite_vp_eco/src
STORE_DISABLE_CASES = $(CHECKS)/cases/store_disable_timing
check-store-disable-timing:
	@for take in early late; do \
	  $(PYTHON) tests/cases/store_disable_timing.py $(STORE_DISABLE_SOURCE) $(STORE_DISABLE_CASES)/$$take --take $$take \
	    || exit 1; \
	  (cd $(STORE_DISABLE_CASES)/$$take && $(SIM) -f tb/bench.f --top fersmite_vp_tb +test=store_disable > sim.log 2>&1); \
	  if grep -q "^BENCH PASS" $(STORE_DISABLE_CASES)/$$take/sim.log; then \
	    echo "store_disable taken $$take: the run passed, which it must fail"; exit 1; \
	  fi; \
	  grep -q "^run store_disable: [1-9][0-9]* errors" $(STORE_DISABLE_CASES)/$$take/sim.log \
	    || { echo "store_disable taken $$take: the run gave no result, see $(STORE_DISABLE_CASES)/$$take/sim.log"; exit 1; }; \
	  echo "store_disable taken $$take: $$(grep "^run store_disable" $(STORE_DISABLE_CASES)/$$take/sim.log)"; \
	done

# the bypass_disable test must fail with the bit taken a cycle early or a cycle late, and with each of three
# mutants of the lane gate's new condition, on the twice-patched copy
BYPASS_DISABLE_SOURCE ?= build/fersmite_vp_metal/src
BYPASS_DISABLE_CASES = $(CHECKS)/cases/bypass_disable_timing
BYPASS_DISABLE_TAKES = early late window_ignored window_inverted bit_ignored
check-bypass-disable-timing:
	@for take in $(BYPASS_DISABLE_TAKES); do \
	  $(PYTHON) tests/cases/bypass_disable_timing.py $(BYPASS_DISABLE_SOURCE) $(BYPASS_DISABLE_CASES)/$$take --take $$take \
	    || exit 1; \
	  (cd $(BYPASS_DISABLE_CASES)/$$take && $(SIM) -f tb/bench.f --top fersmite_vp_tb +test=bypass_disable > sim.log 2>&1); \
	  if grep -q "^BENCH PASS" $(BYPASS_DISABLE_CASES)/$$take/sim.log; then \
	    echo "bypass_disable $$take: the run passed, which it must fail"; exit 1; \
	  fi; \
	  grep -q "^run bypass_disable: [1-9][0-9]* errors" $(BYPASS_DISABLE_CASES)/$$take/sim.log \
	    || { echo "bypass_disable $$take: the run gave no result, see $(BYPASS_DISABLE_CASES)/$$take/sim.log"; exit 1; }; \
	  echo "bypass_disable $$take: $$(grep "^run bypass_disable" $(BYPASS_DISABLE_CASES)/$$take/sim.log)"; \
	done

include tools/mbist_classes.mk
include tools/patterns.mk
