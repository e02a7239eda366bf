# Every stage is keyed by a hash of its scripts and of the previous stage's key, so a stage is redone when the
# content of its inputs changes, whatever the file dates say.

include tools/tools.mk
include tools/checks.mk
include scripts/atpg.mk
include tools/atspeed.mk

BUILD := build/fersmite_vp
export BUILD_DIR := $(BUILD)
export PYTHON_EXE ?= python3
export TMPDIR := /tmp
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/fersmite_vp.sdc
SETTINGS := flow/settings.tcl
CONFIG := signoff/fersmite_vp.toml

.PHONY: metal-source metal-synth metal-layout metal-equivalence metal-check metal-views metal-image metal-alignments metal-paths eco-source eco-synth eco-layout eco-image eco-views eco-hold-audit eco-alignments eco-s4 eco-s4-cause eco-equivalence all synth floorplan pdn scan place cts route eco finish gds early check check-cases equivalence bumps signoff production-test hold-margin scan-hold capture-paths ir-alignments signoff-alignments hold-audit image views clean FORCE
all: gds views

define key
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.key: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(key)
$(BUILD)/synth.v: $(BUILD)/synth.key
	@rm -rf $(BUILD)/stages
	$(SYNTH) $(BUILD) $(SYNTH_THREADS) $(SDC) fersmite_vp $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@grep -E "^cells|^registers|^area|^wns|^tns" $(BUILD)/synth.log
synth: $(BUILD)/synth.v

# layout stages, each reading the one before
$(BUILD)/floorplan.key: $(BUILD)/synth.key flow/floorplan.tcl $(SETTINGS) FORCE
	$(key)
$(BUILD)/pdn.key: $(BUILD)/floorplan.key flow/pdn.tcl $(SETTINGS) FORCE
	$(key)
$(BUILD)/scan.key: $(BUILD)/pdn.key flow/scan.tcl $(SETTINGS) FORCE
	$(key)
$(BUILD)/place.key: $(BUILD)/scan.key flow/place.tcl $(SETTINGS) FORCE
	$(key)
$(BUILD)/cts.key: $(BUILD)/place.key flow/cts.tcl flow/restitch.tcl $(SETTINGS) FORCE
	$(key)
$(BUILD)/route.key: $(BUILD)/cts.key flow/route.tcl $(SETTINGS) FORCE
	$(key)
$(BUILD)/eco.key: $(BUILD)/route.key flow/eco.tcl $(SETTINGS) FORCE
	$(key)
$(BUILD)/final.key: $(BUILD)/eco.key flow/finish.tcl flow/merge_gds.py $(SETTINGS) FORCE
	$(key)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key $(BUILD)/synth.v
$(BUILD)/pdn.odb: $(BUILD)/pdn.key $(BUILD)/floorplan.odb
$(BUILD)/scan.odb: $(BUILD)/scan.key $(BUILD)/pdn.odb
$(BUILD)/place.odb: $(BUILD)/place.key $(BUILD)/scan.odb
$(BUILD)/cts.odb: $(BUILD)/cts.key $(BUILD)/place.odb
$(BUILD)/route.odb: $(BUILD)/route.key $(BUILD)/cts.odb
$(BUILD)/eco.odb: $(BUILD)/eco.key $(BUILD)/route.odb
$(BUILD)/floorplan.odb $(BUILD)/pdn.odb $(BUILD)/scan.odb $(BUILD)/place.odb $(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/eco.odb:
	$(PNR) flow/$(basename $(notdir $@)).tcl > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; exit 1)
$(BUILD)/final.gds: $(BUILD)/final.key $(BUILD)/eco.odb
	$(PNR) flow/finish.tcl > $(BUILD)/final.log 2>&1 || (tail -30 $(BUILD)/final.log; exit 1)

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish gds: $(BUILD)/final.gds

# functional ECO on layout-7: the patch makes a copy of rtl/, model/ and tb/ in the build folder, which the
# frozen synthesis script maps, and eco/*.tcl change layout-7's final database into the ECO database
ECO := build/fersmite_vp_eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/store_disable.patch
ECO_CONFIG := signoff/fersmite_vp_eco.toml
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f tb/models/*.sv))

$(ECO)/src.key: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(key)
$(ECO)/src.stamp: $(ECO)/src.key
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	@touch $@
eco-source: $(ECO)/src.stamp

$(ECO)/synth.key: $(ECO)/src.key $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(key)
$(ECO)/synth.v: $(ECO)/synth.key $(ECO)/src.stamp
	@rm -rf $(ECO)/stages
	$(SYNTH) $(ECO) $(SYNTH_THREADS) $(SDC) fersmite_vp $(ECO_RTL) > $(ECO)/synth.log 2>&1 || (tail -20 $(ECO)/synth.log; exit 1)
	@grep -E "^cells|^registers|^area|^wns|^tns" $(ECO)/synth.log
eco-synth: $(ECO)/synth.v

$(ECO)/eco.key: $(BUILD)/final.key $(ECO)/synth.key eco/eco.tcl flow/merge_gds.py $(SETTINGS) FORCE
	$(key)
$(ECO)/eco.gds: $(ECO)/eco.key $(BUILD)/final.gds $(ECO)/synth.v
	ECO_DIR=$(ECO) $(PNR) eco/eco.tcl > $(ECO)/eco.log 2>&1 || (tail -30 $(ECO)/eco.log; exit 1)
	@grep "^eco:" $(ECO)/eco.log
	$$PYTHON_EXE flow/merge_gds.py $(ECO)/eco.def $(ECO)/eco.gds
	python3 scripts/eco_rerouted.py $(BUILD)/final.def $(ECO)/eco.def > $(ECO)/eco_rerouted.rpt
	@cat $(ECO)/eco_rerouted.rpt
eco-layout: $(ECO)/eco.gds

# equivalence of the ECO netlist with the patched RTL
eco-equivalence: $(ECO)/eco.gds
	$(PROVE_EQUAL) $(ECO)/eco.v $(ECO)/stages $(ECO)/equivalence $(ECO_RTL)

# metal-only ECO on the ECO database: the second patch goes onto a copy that already holds the first, the frozen
# synthesis script maps it, and eco/metal.tcl rewires spare cells of the ECO database to match that netlist
METAL := build/fersmite_vp_metal
METAL_SOURCE := $(METAL)/src
METAL_PATCH := eco/bypass_disable.patch
METAL_CONFIG := signoff/fersmite_vp_metal.toml
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(RTL))

$(METAL)/src.key: $(ECO_PATCH) $(METAL_PATCH) $(ECO_COPIED) FORCE
	$(key)
$(METAL)/src.stamp: $(METAL)/src.key
	@rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl model tb $(METAL_SOURCE)/
	patch -s -p1 -d $(METAL_SOURCE) < $(ECO_PATCH)
	patch -s -p1 -d $(METAL_SOURCE) < $(METAL_PATCH)
	@touch $@
metal-source: $(METAL)/src.stamp

$(METAL)/synth.key: $(METAL)/src.key $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(key)
$(METAL)/synth.v: $(METAL)/synth.key $(METAL)/src.stamp
	@rm -rf $(METAL)/stages
	$(SYNTH) $(METAL) $(SYNTH_THREADS) $(SDC) fersmite_vp $(METAL_RTL) > $(METAL)/synth.log 2>&1 || (tail -20 $(METAL)/synth.log; exit 1)
	@grep -E "^cells|^registers|^area|^wns|^tns" $(METAL)/synth.log
metal-synth: $(METAL)/synth.v

# the stage finds its objects by query in the ECO database and checks that no cell moved, came or went
$(METAL)/metal.key: $(ECO)/eco.key $(METAL)/synth.key eco/metal.tcl eco/spares_tied.sdc flow/merge_gds.py $(SETTINGS) FORCE
	$(key)
$(METAL)/metal.gds: $(METAL)/metal.key $(ECO)/eco.gds $(METAL)/synth.v
	METAL_DIR=$(METAL) ECO_DIR=$(ECO) $(PNR) eco/metal.tcl > $(METAL)/metal.log 2>&1 || (tail -30 $(METAL)/metal.log; exit 1)
	@grep "^metal:" $(METAL)/metal.log
	$$PYTHON_EXE flow/merge_gds.py $(METAL)/metal.def $(METAL)/metal.gds
	python3 scripts/eco_rerouted.py $(ECO)/eco.def $(METAL)/metal.def --rewired > $(METAL)/metal_rerouted.rpt
	@cat $(METAL)/metal_rerouted.rpt
metal-layout: $(METAL)/metal.gds

# the floorplan and scan check on the metal-only database, and on a copy with a spare flop in use whose scan
# input is tied again, which it must fail
metal-check: $(METAL)/metal.gds
	CHECK_DB=$(METAL)/metal.odb $(PNR) scripts/check_floorplan.tcl > $(METAL)/check_floorplan.log 2>&1; status=$$?; \
	  grep "^check" $(METAL)/check_floorplan.log; exit $$status
	METAL_DIR=$(METAL) $(PNR) tests/cases/retie_used_flop.tcl > $(METAL)/retie.log 2>&1 || (tail -5 $(METAL)/retie.log; exit 1)
	scripts/expect_fail.sh $(METAL)/check_retied.log "^check FAIL: flop spare_g[0-9]*_flop is clocked with SI tied" \
	  env CHECK_DB=$(METAL)/cases/retied.odb $(PNR) scripts/check_floorplan.tcl

# equivalence of the metal-only netlist with the twice-patched RTL; the spare flops in use keep their names in
# the layout, and the proof's copy of the netlist gives them the names of the registers that they hold, since the
# proof pairs registers through the synthesis stages by name
metal-equivalence: $(METAL)/metal.gds
	python3 scripts/register_names.py $(METAL)/metal_changes.rpt $(METAL)/synth.v $(METAL)/metal.v $(METAL)/metal_named.v
	$(PROVE_EQUAL) $(METAL)/metal_named.v $(METAL)/stages $(METAL)/equivalence $(METAL_RTL)

# checks
early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.def --out build/signoff-early

check: $(BUILD)/place.odb
	$(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; grep "^check" $(BUILD)/check_floorplan.log; exit $$status

# equivalence of the newest layout netlist with the RTL
LAST_NETLIST = $(lastword $(wildcard $(BUILD)/place.v $(BUILD)/cts.v $(BUILD)/route.v $(BUILD)/eco.v $(BUILD)/final.v))
equivalence:
	@test -n "$(LAST_NETLIST)" || (echo "no layout netlist in $(BUILD)"; exit 1)
	$(PROVE_EQUAL) $(LAST_NETLIST) $(BUILD)/stages $(BUILD)/equivalence $(RTL)

# where hold repair put its buffers on the macro inputs, the BIST paths and the lookup path
hold-audit: $(BUILD)/final.gds
	SIGNOFF_MODE=func HOLD_AUDIT_DIR=$(BUILD)/hold_audit $(PNR) scripts/hold_audit.tcl > $(BUILD)/hold_audit.log 2>&1 \
	  || (tail -5 $(BUILD)/hold_audit.log; exit 1)
	@grep -A6 "^hold buffers by what they drive" $(BUILD)/hold_audit/hold_audit.rpt

# each endpoint's hold slack at FF with the placement estimate, with the router's extraction and with sign-off's
# parasitics of the same layout, from which the hold repair margin of flow/settings.tcl is set; the layout's
# sign-off run comes first, and the layout is taken as built
HOLD_MARGIN := $(BUILD)/hold_margin
hold-margin:
	@rm -rf $(HOLD_MARGIN) && mkdir -p $(HOLD_MARGIN)
	@for file in $(BUILD)/final.odb $(BUILD)/eco.spef $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef; do \
	  test -s $$file || { echo "hold-margin: no $$file"; exit 1; }; \
	done
	@for mode in func shift; do \
	  for source in placement router signoff; do \
	    case $$source in \
	      placement) fast=placement; slow=placement ;; \
	      router) fast=$(BUILD)/eco.spef; slow=$(BUILD)/eco.spef ;; \
	      signoff) fast=$(SIGNOFF_PARASITICS)/FF.spef; slow=$(SIGNOFF_PARASITICS)/SS.spef ;; \
	    esac; \
	    SIGNOFF_MODE=$$mode SLACK_DB=$(BUILD)/final.odb SLACK_SPEF_FAST=$$fast SLACK_SPEF_SLOW=$$slow \
	      SLACK_OUT=$(HOLD_MARGIN)/$${source}_$$mode.txt $(PNR) scripts/endpoint_slack.tcl \
	      > $(HOLD_MARGIN)/$${source}_$$mode.log 2>&1 || { tail -5 $(HOLD_MARGIN)/$${source}_$$mode.log; exit 1; }; \
	  done; \
	done
	python3 scripts/hold_margin.py $(foreach mode,func shift,$(foreach source,placement router,\
	  $(HOLD_MARGIN)/$(source)_$(mode).txt:$(HOLD_MARGIN)/signoff_$(mode).txt))

# scan-input hold paths in shift mode at FF: for each chain step, shared clock net or not, hold buffers and
# slack, with the worst and a typical buffered path; on the final layout with sign-off's parasitics, and on
# the clock tree stage with the placement estimate that its repair reads
scan-hold:
	@for file in $(BUILD)/final.odb $(BUILD)/cts.odb $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef; do \
	  test -s $$file || { echo "scan-hold: no $$file"; exit 1; }; \
	done
	@rm -rf $(BUILD)/scan_hold && mkdir -p $(BUILD)/scan_hold
	SIGNOFF_MODE=shift SCAN_HOLD_DB=$(BUILD)/final.odb SCAN_HOLD_SPEF_DIR=$(SIGNOFF_PARASITICS) SCAN_HOLD_OUT=$(BUILD)/scan_hold/final \
	  $(PNR) scripts/scan_hold_paths.tcl > $(BUILD)/scan_hold/final.log 2>&1 || { tail -5 $(BUILD)/scan_hold/final.log; exit 1; }
	SIGNOFF_MODE=shift SCAN_HOLD_DB=$(BUILD)/cts.odb SCAN_HOLD_SPEF_DIR=placement SCAN_HOLD_OUT=$(BUILD)/scan_hold/cts \
	  $(PNR) scripts/scan_hold_paths.tcl > $(BUILD)/scan_hold/cts.log 2>&1 || { tail -5 $(BUILD)/scan_hold/cts.log; exit 1; }
	@grep -h "^scan hold paths" $(BUILD)/scan_hold/final.log $(BUILD)/scan_hold/cts.log

# worst setup at SS and hold at FF of the path groups that only the capture mode times, with sign-off's parasitics
capture-paths:
	@for file in $(BUILD)/final.odb $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef; do \
	  test -s $$file || { echo "capture-paths: no $$file"; exit 1; }; \
	done
	SIGNOFF_MODE=capture CAPTURE_DB=$(BUILD)/final.odb CAPTURE_SPEF_DIR=$(SIGNOFF_PARASITICS) \
	  $(PNR) scripts/capture_paths.tcl > $(BUILD)/capture_paths.log 2>&1 || { tail -5 $(BUILD)/capture_paths.log; exit 1; }
	@test $$(grep -c "^capture paths:" $(BUILD)/capture_paths.log) = 6
	@grep "^capture paths:" $(BUILD)/capture_paths.log

# an estimate of the drop at other alignments of the chip's bump array, over a 50 um period in 5 um steps and
# both rails at the site, on the design with its clock tree, to find the worst alignments; reported, not signed off
ALIGNMENTS := $(BUILD)/alignments
ir-alignments: $(BUILD)/cts.odb $(BUILD)/pdn.odb
	@rm -rf $(ALIGNMENTS) && mkdir -p $(ALIGNMENTS)
	@for dx in 0 5 10 15 20 25 30 35 40 45; do for dy in 0 5 10 15 20 25 30 35 40 45; do for rail in VSS VDD; do \
	  python3 scripts/bump_sources.py $(BUILD)/pdn.def $(ALIGNMENTS)/x$$dx-y$$dy-$$rail.toml \
	    --offset $$dx $$dy --centre $$rail > /dev/null || exit 1; \
	done; done; done
	IR_DESIGN=$(BUILD)/cts.odb IR_BUMPS='$(ALIGNMENTS)/*.toml' IR_OUT=$(BUILD)/ir_alignments \
	  $(PNR) scripts/ir_check.tcl > $(BUILD)/ir_alignments.log 2>&1
	@grep "^ir report" $(BUILD)/ir_alignments.log | sort -t' ' -k5 -g | tail -4

# sign-off's power and drop checks on the final layout at the first plan's alignment and at the worst alignment of
# each polarity from make ir-alignments, with only the feed points moved; reported, not signed off
SIGNOFF_ALIGNMENTS := x25-y25-VDD x45-y05-VSS x45-y45-VDD
signoff-alignments: $(BUILD)/final.gds
	@rm -rf $(BUILD)/signoff_alignments
	python3 scripts/signoff_alignments.py $(CONFIG) $(BUILD)/pdn.def $(BUILD)/signoff_alignments $(SIGNOFF_ALIGNMENTS)

# the same runs on the ECO database, release 1.3's hand-off, with the same feed points
eco-alignments: $(ECO)/eco.gds
	@rm -rf $(ECO)/signoff_alignments
	python3 scripts/signoff_alignments.py $(ECO_CONFIG) $(BUILD)/pdn.def $(ECO)/signoff_alignments $(SIGNOFF_ALIGNMENTS) \
	  --out-prefix signoff-eco-

# the same runs on the metal-only database, release 1.4's hand-off, with the same feed points
metal-alignments: $(METAL)/metal.gds
	python3 scripts/signoff_alignments.py $(METAL_CONFIG) $(BUILD)/pdn.def $(METAL)/signoff_alignments $(SIGNOFF_ALIGNMENTS) \
	  --out-prefix signoff-metal-

# hand-off views, each read back once: GDS, netlist, constraints of each mode, LEF abstract, and Liberty and SPEF at
# each corner; the read-back must also fail on a Liberty copy with one output slowed, on the abstract as written
# (pins under obstructions), on a SPEF copy without one net, on func SDC copies with core_clk at 1000 ps and without
# the rn_* input delays, and on GDS copies with an M9 shape 1 um past the east edge, with one pin label moved off its
# pin and without M3. Where VIEW_MODES holds atspeed, the read-back must also fail on an atspeed SDC copy with core_clk
# at 1000 ps. Where VIEW_ATSPEED names a folder of at-speed patterns, the views also hold their STIL and the mask
# list, each read back, and the read-back must fail on a STIL copy with one unload bit flipped and on a mask list with
# one name added.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_CONSTRAINTS := $(SDC)
VIEW_MODES ?= func shift capture mbist
VIEW_ATSPEED ?=
views: $(BUILD)/final.gds
	@for file in $(if $(VIEW_ATSPEED),$(VIEW_ATSPEED)/patterns_atspeed.txt $(VIEW_ATSPEED)/patterns_atspeed.stil); do \
	  test -s $$file || { echo "views: no $$file"; exit 1; }; \
	done
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/check
	cp $(BUILD)/final.gds $(VIEWS)/fersmite_vp.gds
	cp $(BUILD)/final.v $(VIEWS)/fersmite_vp.v
	@for corner in $(VIEW_CORNERS); do \
	  echo "views at $$corner"; \
	  VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEWS)/check/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/check/views_$$corner.log; exit 1; }; \
	done
	VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" $(PNR) flow/view_sdc.tcl > $(VIEWS)/check/view_sdc.log 2>&1 \
	  || { tail -20 $(VIEWS)/check/view_sdc.log; exit 1; }
	$(if $(VIEW_ATSPEED),cp $(VIEW_ATSPEED)/patterns_atspeed.stil $(VIEWS)/fersmite_vp_atspeed.stil)
	$(if $(VIEW_ATSPEED),cp constraints/atspeed_mask.txt $(VIEWS)/fersmite_vp_atspeed_mask.txt)
	@status=0; \
	$$PYTHON_EXE scripts/read_gds_view.py $(VIEWS)/fersmite_vp.gds $(VIEWS)/fersmite_vp.lef $(VIEWS)/readback_gds.rpt \
	  --def $(BUILD)/final.def > $(VIEWS)/check/readback_gds.log 2>&1 || status=1; \
	for check in lef sdc; do \
	  VIEW_CHECK=$$check VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CONSTRAINTS="$(VIEW_CONSTRAINTS)" VIEW_MODES="$(VIEW_MODES)" \
	    $(PNR) scripts/read_views.tcl > $(VIEWS)/check/readback_$$check.log 2>&1 || status=1; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  for check in liberty spef; do \
	    VIEW_CHECK=$$check VIEW_CORNER=$$corner $(PNR) scripts/read_views.tcl \
	      > $(VIEWS)/check/readback_$${check}_$$corner.log 2>&1 || status=1; \
	  done; \
	done; \
	if [ -n "$(VIEW_ATSPEED)" ]; then \
	  $$PYTHON_EXE scripts/read_stil_view.py $(VIEWS)/fersmite_vp_atspeed.stil $(VIEW_ATSPEED)/patterns_atspeed.txt \
	    $(VIEWS)/readback_stil.rpt --netlist $(VIEWS)/fersmite_vp.v --mask $(VIEWS)/fersmite_vp_atspeed_mask.txt \
	    > $(VIEWS)/check/readback_stil.log 2>&1 || status=1; \
	  python3 scripts/read_mask_view.py $(VIEWS)/fersmite_vp_atspeed_mask.txt constraints/atspeed_mask.txt \
	    $(VIEWS)/readback_mask.rpt --netlist $(VIEWS)/fersmite_vp.v --patterns $(VIEW_ATSPEED)/patterns_atspeed.txt \
	    > $(VIEWS)/check/readback_mask.log 2>&1 || status=1; \
	fi; \
	grep -h "^readback FAIL" $(VIEWS)/check/readback_*.log; \
	echo "views: $$(cat $(VIEWS)/check/readback_*.log | grep -c "^readback PASS") read-back checks passed," \
	  "$$(cat $(VIEWS)/check/readback_*.log | grep -c "^readback FAIL") failed"; \
	python3 tests/cases/slow_liberty_arc.py $(VIEWS)/fersmite_vp_SS.lib $(VIEWS)/check/slow_arc_SS.lib \
	  --pin "pd_valid[0]" --add 300 || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/slow_arc.log "^readback FAIL prediction out: setup" env VIEW_CHECK=liberty \
	  VIEW_CORNER=SS VIEW_LIBERTY=$(VIEWS)/check/slow_arc_SS.lib VIEW_REPORT=$(VIEWS)/check/slow_arc.rpt \
	  $(PNR) scripts/read_views.tcl || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/raw_abstract.log "^readback FAIL [1-9][0-9]* pin shapes under an obstruction" \
	  env VIEW_CHECK=lef VIEW_LEF=$(VIEWS)/check/abstract.lef VIEW_REPORT=$(VIEWS)/check/raw_abstract.rpt \
	  $(PNR) scripts/read_views.tcl || status=1; \
	python3 tests/cases/spef_drop_net.py $(VIEWS)/fersmite_vp_SS.spef $(VIEWS)/check/dropped_net_SS.spef || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/dropped_net.log "^readback FAIL 1 drivers with a load have no parasitics" \
	  env VIEW_CHECK=spef VIEW_CORNER=SS VIEW_SPEF=$(VIEWS)/check/dropped_net_SS.spef VIEW_REPORT=$(VIEWS)/check/dropped_net.rpt \
	  $(PNR) scripts/read_views.tcl || status=1; \
	rm -f $(VIEWS)/check/dropped_net_SS.spef; \
	python3 tests/cases/sdc_clock_period.py $(VIEWS)/fersmite_vp_func.sdc $(VIEWS)/check/relaxed_clock_func.sdc \
	  --clock core_clk --period 1000 || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/relaxed_clock.log \
	  "^readback FAIL func clocks: .*, 1 changed, 0 extra: create_clock core_clk period 1000.0000 " \
	  env VIEW_CHECK=sdc VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CONSTRAINTS="$(VIEW_CONSTRAINTS)" VIEW_MODE=func \
	  VIEW_SDC=$(VIEWS)/check/relaxed_clock_func.sdc VIEW_REPORT=$(VIEWS)/check/relaxed_clock.rpt \
	  $(PNR) scripts/read_views.tcl || status=1; \
	grep -q "^readback FAIL .*relaxed_clock_func.sdc times as the project's constraints in mode func$$" \
	  $(VIEWS)/check/relaxed_clock.log || { echo "relaxed clock: the slack comparison did not fail"; status=1; }; \
	python3 tests/cases/sdc_drop_delays.py $(VIEWS)/fersmite_vp_func.sdc $(VIEWS)/check/no_rename_delays_func.sdc \
	  --command set_input_delay --ports "rn_*" || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/no_rename_delays.log \
	  "^readback FAIL func port delays: .*, [1-9][0-9]* missing, 0 changed, 0 extra: missing set_input_delay rn_" \
	  env VIEW_CHECK=sdc VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CONSTRAINTS="$(VIEW_CONSTRAINTS)" VIEW_MODE=func \
	  VIEW_SDC=$(VIEWS)/check/no_rename_delays_func.sdc VIEW_REPORT=$(VIEWS)/check/no_rename_delays.rpt \
	  $(PNR) scripts/read_views.tcl || status=1; \
	$$PYTHON_EXE tests/cases/gds_stray_shape.py $(VIEWS)/fersmite_vp.gds $(VIEWS)/check/stray_shape.gds \
	  --layer 90/0 --beyond 1 || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/stray_shape.log "^readback FAIL GDS outline .* abstract " \
	  $$PYTHON_EXE scripts/read_gds_view.py $(VIEWS)/check/stray_shape.gds $(VIEWS)/fersmite_vp.lef \
	  $(VIEWS)/check/stray_shape.rpt --def $(BUILD)/final.def || status=1; \
	rm -f $(VIEWS)/check/stray_shape.gds; \
	$$PYTHON_EXE tests/cases/gds_move_label.py $(VIEWS)/fersmite_vp.gds $(VIEWS)/check/moved_label.gds \
	  --pin "apb_paddr[1]" --move 3 0 || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/moved_label.log \
	  "^readback FAIL 1 of [0-9]+ pins without a label on one of their shapes apb_paddr\[1\]$$" \
	  $$PYTHON_EXE scripts/read_gds_view.py $(VIEWS)/check/moved_label.gds $(VIEWS)/fersmite_vp.lef \
	  $(VIEWS)/check/moved_label.rpt --def $(BUILD)/final.def || status=1; \
	rm -f $(VIEWS)/check/moved_label.gds; \
	$$PYTHON_EXE tests/cases/gds_drop_layer.py $(VIEWS)/fersmite_vp.gds $(VIEWS)/check/no_m3.gds \
	  --layer 30/0 || status=1; \
	scripts/expect_fail.sh $(VIEWS)/check/no_m3.log \
	  "^readback FAIL layers in the top cell: .* without a shape there: M3 30/0$$" \
	  $$PYTHON_EXE scripts/read_gds_view.py $(VIEWS)/check/no_m3.gds $(VIEWS)/fersmite_vp.lef \
	  $(VIEWS)/check/no_m3.rpt --def $(BUILD)/final.def || status=1; \
	rm -f $(VIEWS)/check/no_m3.gds; \
	if [ -n "$(filter atspeed,$(VIEW_MODES))" ]; then \
	  python3 tests/cases/sdc_clock_period.py $(VIEWS)/fersmite_vp_atspeed.sdc $(VIEWS)/check/relaxed_clock_atspeed.sdc \
	    --clock core_clk --period 1000 || status=1; \
	  scripts/expect_fail.sh $(VIEWS)/check/relaxed_clock_atspeed.log \
	    "^readback FAIL atspeed clocks: .*, 1 changed, 0 extra: create_clock core_clk period 1000.0000 " \
	    env VIEW_CHECK=sdc VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CONSTRAINTS="$(VIEW_CONSTRAINTS)" VIEW_MODE=atspeed \
	    VIEW_SDC=$(VIEWS)/check/relaxed_clock_atspeed.sdc VIEW_REPORT=$(VIEWS)/check/relaxed_clock_atspeed.rpt \
	    $(PNR) scripts/read_views.tcl || status=1; \
	  grep -q "^readback FAIL .*relaxed_clock_atspeed.sdc times as the project's constraints in mode atspeed$$" \
	    $(VIEWS)/check/relaxed_clock_atspeed.log || { echo "relaxed atspeed clock: the slack comparison did not fail"; status=1; }; \
	fi; \
	if [ -n "$(VIEW_ATSPEED)" ]; then \
	  python3 tests/cases/atspeed_view_flip_unload.py $(VIEWS)/fersmite_vp_atspeed.stil $(VIEWS)/check/flipped_unload.stil \
	    --pattern 0 --chain 0 || status=1; \
	  scripts/expect_fail.sh $(VIEWS)/check/flipped_unload.log \
	    "^readback FAIL [0-9]+ unload bits compared, 1 differ: pattern 0 chain 0 flop " \
	    $$PYTHON_EXE scripts/read_stil_view.py $(VIEWS)/check/flipped_unload.stil $(VIEW_ATSPEED)/patterns_atspeed.txt \
	    $(VIEWS)/check/flipped_unload.rpt --netlist $(VIEWS)/fersmite_vp.v --mask $(VIEWS)/fersmite_vp_atspeed_mask.txt \
	    || status=1; \
	  rm -f $(VIEWS)/check/flipped_unload.stil; \
	  { cat $(VIEWS)/fersmite_vp_atspeed_mask.txt; \
	    sed -n "s/^flop 0 0 \(.*\)/\1 masked in the hand-off copy only/p" $(VIEW_ATSPEED)/patterns_atspeed.txt; \
	  } > $(VIEWS)/check/extra_mask.txt; \
	  scripts/expect_fail.sh $(VIEWS)/check/extra_mask.log \
	    "^readback FAIL [0-9]+ masked flops in .*extra_mask.txt, [0-9]+ in constraints/atspeed_mask.txt, 1 extra " \
	    python3 scripts/read_mask_view.py $(VIEWS)/check/extra_mask.txt constraints/atspeed_mask.txt \
	    $(VIEWS)/check/extra_mask.rpt --netlist $(VIEWS)/fersmite_vp.v --patterns $(VIEW_ATSPEED)/patterns_atspeed.txt \
	    || status=1; \
	fi; \
	exit $$status

# hand-off views of the ECO database, release 1.3's hand-off, by the same recipe and read-backs as layout-7's,
# through a folder that gives the ECO's files the final stage's names
ECO_HANDOFF := $(ECO)/handoff
eco-views: $(ECO)/eco.gds
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	@for kind in odb v def gds log; do ln -s ../eco.$$kind $(ECO_HANDOFF)/final.$$kind; done
	$(MAKE) views BUILD=$(ECO_HANDOFF) -o $(ECO_HANDOFF)/final.gds

# hand-off views of the metal-only database, release 1.4's hand-off, whose constraints also disable the spares
# that are still tied; they add the atspeed mode and the at-speed patterns of PATTERNS, build/patterns-metal unless
# make is given another folder
METAL_HANDOFF := $(METAL)/handoff
METAL_VIEW_PATTERNS = $(if $(filter command line environment override,$(origin PATTERNS)),$(PATTERNS),build/patterns-metal)
metal-views: $(METAL)/metal.gds
	@for file in $(METAL_VIEW_PATTERNS)/patterns_atspeed.txt $(METAL_VIEW_PATTERNS)/patterns_atspeed.stil; do \
	  test -s $$file || { echo "metal-views: no $$file"; exit 1; }; \
	done
	@rm -rf $(METAL_HANDOFF) && mkdir -p $(METAL_HANDOFF)
	@for kind in odb v def gds log; do ln -s ../metal.$$kind $(METAL_HANDOFF)/final.$$kind; done
	$(MAKE) views BUILD=$(METAL_HANDOFF) -o $(METAL_HANDOFF)/final.gds VIEW_EXTRA_SDC=eco/spares_tied.sdc \
	  VIEW_CONSTRAINTS="$(SDC) eco/spares_tied.sdc" VIEW_MODES="func shift capture mbist atspeed" \
	  VIEW_ATSPEED=$(METAL_VIEW_PATTERNS)

# the hold buffer audit of the ECO database, through the same folder
eco-hold-audit: $(ECO)/eco.gds
	@mkdir -p $(ECO_HANDOFF)
	@for kind in odb v def gds log; do ln -sfn ../eco.$$kind $(ECO_HANDOFF)/final.$$kind; done
	$(MAKE) hold-audit BUILD=$(ECO_HANDOFF) -o $(ECO_HANDOFF)/final.gds

# setup slack of the S4 endpoints on layout-7 and on the ECO database in the func mode at each corner, as the two
# sign-off runs' timing steps found it; both sign-off runs come first; the reader must fail on a table without them
BASE_SIGNOFF := build/signoff/fersmite_vp
S4_CORNERS := SS TT FF
eco-s4:
	@status=0; \
	for corner in $(S4_CORNERS); do \
	  python3 scripts/s4_signoff.py $(BASE_SIGNOFF)/timing/func/$$corner/sta.tsv $(ECO)/s4_signoff_before_$$corner.txt \
	    && python3 scripts/s4_signoff.py $(ECO_SIGNOFF)/timing/func/$$corner/sta.tsv $(ECO)/s4_signoff_after_$$corner.txt \
	    && python3 scripts/eco_s4.py $(ECO)/s4_signoff_before_$$corner.txt $(ECO)/s4_signoff_after_$$corner.txt \
	      --tag " sign-off, $$corner" || status=1; \
	done; \
	grep -v "s5_" $(ECO_SIGNOFF)/timing/func/SS/sta.tsv > $(ECO)/s4_case.tsv; \
	scripts/expect_fail.sh $(ECO)/s4_case.log "no setup slack of an S4 endpoint" \
	  python3 scripts/s4_signoff.py $(ECO)/s4_case.tsv $(ECO)/s4_case.txt || status=1; \
	rm -f $(ECO)/s4_case.tsv; exit $$status

# why S4 endpoints lose setup slack: the worst path to each losing endpoint at SS on both databases, timed as
# sign-off times it with each sign-off run's parasitics, and the new objects beside each net whose share of the
# loss counts; make eco-s4 comes first; the report reader must fail on a line that it cannot parse
S4_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_DFHV2X.lef)
eco-s4-cause:
	python3 scripts/s4_cause.py pins $(ECO)/s4_signoff_before_SS.txt $(ECO)/s4_signoff_after_SS.txt $(ECO)/s4_losing.txt
	S4_DB=$(BASE_SIGNOFF)/layout/final.odb S4_SPEF=$(BASE_SIGNOFF)/parasitics/SS.spef S4_SDC="$(SDC)" \
	  S4_PINS=$(ECO)/s4_losing.txt S4_OUT=$(ECO)/s4_paths_before.rpt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/s4_paths.tcl > $(ECO)/s4_paths_before.log 2>&1 \
	  || { tail -5 $(ECO)/s4_paths_before.log; exit 1; }
	S4_DB=$(ECO_SIGNOFF)/layout/final.odb S4_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef S4_SDC="$(SDC) eco/spares.sdc" \
	  S4_PINS=$(ECO)/s4_losing.txt S4_OUT=$(ECO)/s4_paths_after.rpt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/s4_paths.tcl > $(ECO)/s4_paths_after.log 2>&1 \
	  || { tail -5 $(ECO)/s4_paths_after.log; exit 1; }
	@grep -h "^s4 paths:" $(ECO)/s4_paths_before.log $(ECO)/s4_paths_after.log
	python3 scripts/s4_cause.py cause $(ECO)/s4_paths_before.rpt $(ECO)/s4_paths_after.rpt \
	  $(BASE_SIGNOFF)/layout/final.def $(ECO_SIGNOFF)/layout/final.def $(S4_LEFS) > $(ECO)/s4_cause.txt
	@grep "largest share" $(ECO)/s4_cause.txt
	@sed '20s/.*/   garbled line/' $(ECO)/s4_paths_after.rpt > $(ECO)/s4_cause_case.rpt
	@scripts/expect_fail.sh $(ECO)/s4_cause_case.log "an unparsed line" \
	  python3 scripts/s4_cause.py cause $(ECO)/s4_paths_before.rpt $(ECO)/s4_cause_case.rpt \
	  $(BASE_SIGNOFF)/layout/final.def $(ECO_SIGNOFF)/layout/final.def $(S4_LEFS)

# slack of the paths that the metal-only change made, at SS and FF in the func and shift modes, timed as sign-off
# times them with its parasitics; the metal-only sign-off run comes first; the script must fail on a list of
# changes without the registers
metal-paths:
	@for corner in SS FF; do \
	  test -s $(METAL_SIGNOFF)/parasitics/$$corner.spef || { echo "metal-paths: no $(METAL_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; \
	done
	@rm -f $(METAL)/metal_paths.txt
	@for mode in func shift; do for corner in SS FF; do \
	  METAL_DB=$(METAL_SIGNOFF)/layout/final.odb METAL_SPEF=$(METAL_SIGNOFF)/parasitics/$$corner.spef \
	    METAL_SDC="$(SDC) eco/spares_tied.sdc" METAL_CORNER=$$corner METAL_MODE=$$mode METAL_CHANGES=$(METAL)/metal_changes.rpt \
	    openroad -no_splash -no_init -threads 1 -exit scripts/metal_paths.tcl > $(METAL)/metal_paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(METAL)/metal_paths_$${mode}_$$corner.log; exit 1; }; \
	  grep "^metal path" $(METAL)/metal_paths_$${mode}_$$corner.log >> $(METAL)/metal_paths.txt; \
	done; done
	@cat $(METAL)/metal_paths.txt
	@grep -v "^register" $(METAL)/metal_changes.rpt > $(METAL)/metal_paths_case.rpt
	@scripts/expect_fail.sh $(METAL)/metal_paths_case.log "metal paths: 0 registers" \
	  env METAL_DB=$(METAL_SIGNOFF)/layout/final.odb METAL_SPEF=$(METAL_SIGNOFF)/parasitics/SS.spef \
	  METAL_SDC="$(SDC) eco/spares_tied.sdc" METAL_CORNER=SS METAL_MODE=func METAL_CHANGES=$(METAL)/metal_paths_case.rpt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/metal_paths.tcl

# pictures for the README and the run records: wires, placed units and the drop of each rail from sign-off's
# drop analysis, so a sign-off run of this layout comes first
SIGNOFF_IR := build/signoff/fersmite_vp/ir
image: $(BUILD)/final.gds
	$$PYTHON_EXE scripts/layout_image.py $(BUILD)/final.gds doc/images/layout.png
	$$PYTHON_EXE scripts/unit_image.py $(BUILD)/final.def doc/images/units.png > $(BUILD)/units.txt
	for rail in VDD VSS; do \
	  $$PYTHON_EXE scripts/ir_map.py $(SIGNOFF_IR)/$$rail.voltage.csv $(BUILD)/final.def signoff/fersmite_vp.bumps.toml \
	    $$rail doc/images/ir_$$rail.png || exit 1; \
	done

# pictures of the ECO database, release 1.3's hand-off, and the list of its spare groups; the drop maps come
# from the ECO configuration's sign-off run
eco-image: $(ECO)/eco.gds
	$$PYTHON_EXE scripts/layout_image.py $(ECO)/eco.gds doc/images/eco_layout.png
	$$PYTHON_EXE scripts/spare_image.py $(ECO)/eco.def doc/images/spares.png --csv runs/spare-groups.csv
	for rail in VDD VSS; do \
	  $$PYTHON_EXE scripts/ir_map.py $(ECO_SIGNOFF)/ir/$$rail.voltage.csv $(ECO)/eco.def signoff/fersmite_vp.bumps.toml \
	    $$rail doc/images/eco_ir_$$rail.png || exit 1; \
	done

# pictures of the metal-only database, release 1.4's hand-off, and the spare groups with the cells in use; the
# drop maps come from the metal-only configuration's sign-off run
metal-image: $(METAL)/metal.gds
	$$PYTHON_EXE scripts/layout_image.py $(METAL)/metal.gds doc/images/metal_layout.png
	$$PYTHON_EXE scripts/spare_image.py $(METAL)/metal.def doc/images/metal_spares.png --csv runs/metal-spare-groups.csv \
	  --used $(METAL)/metal_used.rpt --patch
	for rail in VDD VSS; do \
	  $$PYTHON_EXE scripts/ir_map.py $(METAL_SIGNOFF)/ir/$$rail.voltage.csv $(METAL)/metal.def signoff/fersmite_vp.bumps.toml \
	    $$rail doc/images/metal_ir_$$rail.png || exit 1; \
	done

# bump feed points for the drop analysis, from the grid as built
bumps: $(BUILD)/pdn.odb
	python3 scripts/bump_sources.py $(BUILD)/pdn.def signoff/fersmite_vp.bumps.toml

# the check must fail on each kept bad input
check-cases: $(BUILD)/place.odb $(BUILD)/final.gds check-script-cases
	@for case in tests/cases/settings_*.tcl; do \
	  if CHECK_SETTINGS=$$case $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_case.log 2>&1; then \
	    echo "check passed $$case, which it must fail"; exit 1; \
	  fi; \
	  grep "^check FAIL" $(BUILD)/check_case.log; \
	done
	$(PNR) tests/cases/die_small.tcl > $(BUILD)/check_case.log 2>&1
	@if CHECK_DB=$(BUILD)/cases/die_small.odb $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_case.log 2>&1; then \
	  echo "check passed tests/cases/die_small.tcl, which it must fail"; exit 1; \
	fi
	@grep "^check FAIL: die" $(BUILD)/check_case.log
	scripts/expect_fail.sh $(BUILD)/cases/bumps.log "VDD bumps at the signed-off alignment, at least 8" \
	  python3 scripts/bump_sources.py $(BUILD)/cases/die_small.def $(BUILD)/cases/bumps.toml

# the command's verdict on layout-7, on the ECO database and on the metal-only database, and the project's own
# checks, are all reported before make fails. The production test and the own checks read the metal-only netlist,
# which is the hand-off of release 1.4, so its sign-off run takes the release bars. The three sign-off runs go one
# after the other, since one whole run takes most of the machine's memory; the production test runs beside them,
# and each has folders of its own.
ECO_SIGNOFF := build/signoff/fersmite_vp_eco
METAL_SIGNOFF := build/signoff/fersmite_vp_metal
ECO_SIGNOFF_FLAGS ?=
METAL_SIGNOFF_FLAGS ?= --release
ECO_CHECKS = FINAL_NETLIST=$(ECO)/eco.v FINAL_DB=$(ECO)/eco.odb CHECK_RTL="$(ECO_RTL)" \
  SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json \
  CHECKS=build/checks-eco PATTERNS=build/patterns-eco CHECK_DB=$(ECO)/eco.odb
METAL_CHECKS = FINAL_NETLIST=$(METAL)/metal.v FINAL_DB=$(METAL)/metal.odb CHECK_RTL="$(METAL_RTL)" \
  SIGNOFF_PARASITICS=$(METAL_SIGNOFF)/parasitics SIGNOFF_REPORT=$(METAL_SIGNOFF)/report.json \
  CHECKS=build/checks-metal PATTERNS=build/patterns-metal CHECK_DB=$(METAL)/metal.odb
# the production test runs beside the three sign-off runs, which take most of the memory at their peaks; should
# memory run out, the kernel is to stop the production test, not a sign-off check
signoff: $(BUILD)/final.gds $(ECO)/eco.gds $(METAL)/metal.gds bumps
	status=0; \
	sh -c 'echo 1000 > /proc/self/oom_score_adj; exec $(MAKE) production-test $(METAL_CHECKS)' \
	  > $(METAL)/production_test.log 2>&1 & tests=$$!; \
	signoff run $(CONFIG) || status=1; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) || status=1; \
	signoff run $(METAL_CONFIG) $(METAL_SIGNOFF_FLAGS) || status=1; \
	wait $$tests || status=1; \
	grep -E "^(patterns|pattern faults|faults|fault_coverage|test_coverage|mbist|MBIST|atspeed|at-speed|production test)" \
	  $(METAL)/production_test.log; \
	$(MAKE) check checks $(METAL_CHECKS) || status=1; \
	$(MAKE) metal-check || status=1; \
	exit $$status

# stuck-at patterns with both checks, the MBIST by fault class, and the at-speed patterns with both checks, all
# on the final netlist; the at-speed classes read the stuck-at run's, so they follow it, and the at-speed checks
# run on whatever patterns the generator wrote, even below its coverage target
production-test: $(FINAL_NETLIST)
	status=0; \
	{ $(MAKE) patterns && $(MAKE) check-patterns && $(MAKE) check-pattern-faults; } || status=1; \
	$(MAKE) check-mbist-classes || status=1; \
	$(MAKE) atspeed-patterns || status=1; \
	{ $(MAKE) check-atspeed-patterns && $(MAKE) check-atspeed-faults; } || status=1; \
	if [ $$status = 0 ]; then echo "production test PASS"; else echo "production test FAIL"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# survivors of the mutant check proved equal to the rtl at their module's ports, and controls that must be refuted
.PHONY: proof
proof:
	@rm -rf $(BUILD)/proof
	@mkdir -p $(BUILD)/proof
	python3 tests/formal/mutate.py $(BUILD)/proof/mutants
	PROOF_MUTANTS=$(abspath $(BUILD))/proof/mutants sby -f -j 2 --prefix $(BUILD)/proof/run tests/formal/mutants.sby > $(BUILD)/proof/sby.log 2>&1 || (grep -E "DONE|ERROR" $(BUILD)/proof/sby.log; exit 1)
	@for task in reset_sync write_age; do \
	  grep -q "^PASS" $(BUILD)/proof/run_$$task/status || { echo "proof $$task did not finish with PASS"; exit 1; }; \
	  echo "proof $$task PASS"; \
	done
	@for task in reset_sync_control write_age_control; do \
	  grep -q "^FAIL" $(BUILD)/proof/run_$$task/status || { echo "control $$task was not refuted"; exit 1; }; \
	  echo "control $$task refuted"; \
	done
