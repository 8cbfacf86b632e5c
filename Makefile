include tools/tools.mk

SHELL := /bin/bash
THREADS ?= 8
export XTC_THREADS := $(THREADS)
export XTC_BUILD := build/flow
export XTC_NETLIST := build/syn/xtc.v
export XTC_SDC := constraints/flow.sdc
export XTC_SIMULATE := $(SIMULATE)
export XTC_PLACE_ROUTE := $(PLACE_ROUTE)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_COMMON := flow/settings.tcl flow/platform.tcl tools/layout_hooks.tcl
KEYED := scripts/keyed.sh
SIGNOFF := signoff run signoff/xtc.toml
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# the ECO of release 1.6 on release 1.5's final database, from a patched copy
# of the sources in build/eco/src
ECO_PLAN := build/eco
ECO_BUILD := build/eco/flow
ECO_DESIGN := eco/design.json
ECO_SIGNOFF := signoff run signoff/xtc_eco.toml
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: all synth floorplan place cts route eco final equiv cases check-cases model-test \
        function early floorplan-check ci signoff picture arrival-picture clean \
        signoff-run scan-shift-final clocks-final utilization-final spare-picture \
        scan-shift reset-x clocks utilization own-checks own-check-tests route-check rules path-report clock-figures \
        handoff counter-proof counter-proof-test lanes3 lanes3-test worst-paths worst-paths-test \
        feed-points feed-points-test \
        eco-source eco-function eco-model-test eco-check-cases eco-lanes3 \
        eco-synth eco-find eco-taps eco-plan eco-layout eco-final eco-signoff-run eco-scan-shift eco-reset-x \
        eco-clocks eco-rules eco-utilization eco-checks eco-bench eco-frozen eco-route-check handoff-base ci-eco-layout verdicts \
        eco-plan-test eco-picture

all: place

# synthesis
synth:
	$(KEYED) synth build/syn/xtc.v -- design.json $(RTL) $(SDC) tools/synth.tcl tools/tools.mk -- $(SYNTHESIZE)

# place and route, one database a stage
floorplan: synth
	$(KEYED) floorplan $(XTC_BUILD)/1_floorplan.odb -- build/keys/synth.key $(SDC) $(FLOW_COMMON) \
	    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/rules.tcl flow/grid.tcl flow/scan_insert.tcl \
	    -- $(PLACE_ROUTE) flow/floorplan.tcl

place: floorplan
	$(KEYED) place $(XTC_BUILD)/2_place.odb -- build/keys/floorplan.key $(FLOW_COMMON) flow/rules.tcl \
	    flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl -- $(PLACE_ROUTE) flow/place.tcl

cts: place
	$(KEYED) cts $(XTC_BUILD)/3_cts.odb -- build/keys/place.key $(SDC) $(FLOW_COMMON) flow/clock_arrival.tcl flow/clock_structure.tcl \
	    flow/scan_stitch.tcl flow/spares.tcl flow/cts.tcl -- $(PLACE_ROUTE) flow/cts.tcl

route: cts
	$(KEYED) route $(XTC_BUILD)/4_route.odb -- build/keys/cts.key $(FLOW_COMMON) flow/rules.tcl flow/clock_arrival.tcl \
	    flow/clock_structure.tcl flow/route.tcl \
	    -- $(PLACE_ROUTE) flow/route.tcl

eco: route
	$(KEYED) eco $(XTC_BUILD)/5_eco.odb -- build/keys/route.key $(FLOW_COMMON) flow/rules.tcl flow/clock_arrival.tcl flow/clock_structure.tcl flow/eco.tcl \
	    -- $(PLACE_ROUTE) flow/eco.tcl

final: eco
	$(KEYED) final $(XTC_BUILD)/final.gds -- build/keys/eco.key $(FLOW_COMMON) flow/finish.tcl flow/spares.tcl scripts/merge_gds.py \
	    -- $(PLACE_ROUTE) flow/finish.tcl

# views for chip integration, read back by the view check: $(call handoff_views,LAYOUT,FOLDER,DESIGN_FILE)
define handoff_views
rm -rf $(2)
XTC_BUILD=$(1) XTC_HANDOFF=$(2) $(PLACE_ROUTE) scripts/handoff.tcl
XTC_RULES_DB=$(1)/final.odb $(PLACE_ROUTE) scripts/rule_report.tcl > $(2)/xtc_rules.txt; \
    status=$$?; grep -E "PASS|FAIL" $(2)/xtc_rules.txt; \
    [ $$status -eq 0 ] && grep -q "^RULES PASS" $(2)/xtc_rules.txt
XTC_DESIGN=$(3) python3 scripts/check_views.py --handoff $(2) --flow $(1)
XTC_DESIGN=$(3) XTC_BUILD=$(1) XTC_HANDOFF=$(2) tests/check_views_fails.sh
endef

# release 1.6 hands off the ECO's layout
handoff: eco-final eco-source
	$(call handoff_views,$(ECO_BUILD),build/handoff,$(ECO_DESIGN))

handoff-base: final
	$(call handoff_views,$(XTC_BUILD),build/handoff-base,design.json)

# equivalence of the synthesized netlist with the RTL
equiv: synth
	$(KEYED) equiv build/equiv/pass -- build/keys/synth.key $(RTL) tools/tools.mk tools/equiv.sh tools/equiv.yaml \
	    -- $(EQUIVALENCE)

# own checks that sign-off does not make
scan-shift: cts
	python3 scripts/scan_shift.py

reset-x: synth
	python3 scripts/reset_x.py

clocks: cts
	$(PLACE_ROUTE) scripts/clock_report.tcl

utilization: place
	$(PLACE_ROUTE) scripts/utilization.tcl

own-checks: scan-shift reset-x clocks utilization

own-check-tests: place cts synth
	tests/scan_shift_fails.sh
	tests/reset_x_fails.sh
	tests/clock_report_fails.sh
	tests/utilization_fails.sh
	tests/check_floorplan_fails.sh
	tests/rule_report_fails.sh
	tests/check_route_fails.sh

# counters of the register file, proved from the RTL alone
counter-proof:
	python3 scripts/windows_in_proof.py

counter-proof-test:
	tests/windows_in_proof_fails.sh

# the 3-lane bench, where the output sequencer's release of a stopped walk acts
lanes3:
	python3 scripts/lanes3_bench.py

lanes3-test:
	tests/lanes3_bench_fails.sh

# reference model and bench cases
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/make_cases.py

check-cases:
	python3 model/make_cases.py --check

# sign-off command, function group
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the saturation ECO's sources: a fresh copy of the base with the patch, which
# must apply without offset or fuzz
ECO_SOURCE := build/eco/src

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -a rtl tb model tests design.json $(ECO_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 -d $(ECO_SOURCE) < eco/saturated.patch > build/eco/patch.log; \
	    status=$$?; cat build/eco/patch.log; \
	    [ $$status -eq 0 ] && ! grep -qiE "offset|fuzz|reject|failed" build/eco/patch.log

eco-function: eco-source
	signoff run signoff/xtc_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-function

eco-model-test: eco-source
	cd $(ECO_SOURCE) && python3 -m unittest discover -s model -p 'test_*.py'

eco-check-cases: eco-source
	cd $(ECO_SOURCE) && python3 model/make_cases.py --check

# the 3-lane bench runs in the copy, where its case files are
eco-lanes3: eco-source
	mkdir -p $(ECO_SOURCE)/tools
	cp tools/sim_options.f $(ECO_SOURCE)/tools/
	cd $(ECO_SOURCE) && python3 $(CURDIR)/scripts/lanes3_bench.py --work $(CURDIR)/build/eco/checks/lanes3

early: place
	$(SIGNOFF) --early $(XTC_BUILD)/2_place.def --out build/signoff/early

floorplan-check: place cts
	$(PLACE_ROUTE) scripts/check_floorplan.tcl
	XTC_CHECK_STAGE=cts $(PLACE_ROUTE) scripts/check_floorplan.tcl

route-check: eco
	python3 scripts/check_route.py $(XTC_BUILD)/reports/5_eco_summary.rpt

rules: eco
	XTC_RULES_DB=$(XTC_BUILD)/5_eco.odb $(PLACE_ROUTE) scripts/rule_report.tcl

# feed points of the chip's TopMetal2 straps on the TopMetal1 straps, for
# the IR drop of both sign-off configurations
feed-points: final
	python3 scripts/feed_points.py --def $(XTC_BUILD)/final.def --out signoff/xtc_feed.toml

feed-points-test:
	tests/feed_points_fails.sh

# whole flow, sign-off command and own checks on the final layout
# the log beside each out folder keeps the verdict for the end of make signoff
signoff-run: final feed-points
	mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/xtc 2>&1 | tee build/signoff/xtc.log

scan-shift-final: final
	python3 scripts/scan_shift.py --db $(XTC_BUILD)/final.odb --work build/checks/scan-final

clocks-final: final
	mkdir -p $(XTC_BUILD)/spef
	ln -sf ../final_slow.spef $(XTC_BUILD)/spef/slow.spef
	ln -sf ../final_fast.spef $(XTC_BUILD)/spef/fast.spef
	XTC_CLOCK_DB=$(XTC_BUILD)/final.odb XTC_SPEF_DIR=$(XTC_BUILD)/spef $(PLACE_ROUTE) scripts/clock_report.tcl

# worst slacks of the review's path groups on the final layout (a report)
path-report: final
	$(PLACE_ROUTE) scripts/path_report.tcl

# worst path of each group on sign-off's layout, parasitics and constraints,
# one mode and corner a session (a report)
WORST_SIGNOFF ?= build/signoff/xtc
WORST_OUT := $(WORST_SIGNOFF)/worst_paths
# WORST_ECO_PLAN=build/eco/eco_plan.csv adds the paths of the ECO
WORST_ECO_PLAN ?=
WORST_PATHS = XTC_WORST_SIGNOFF=$(WORST_SIGNOFF) XTC_WORST_ECO_PLAN=$(WORST_ECO_PLAN) $(PLACE_ROUTE) scripts/worst_paths.tcl

worst-paths:
	XTC_WORST_MODE=func XTC_WORST_CORNER=slow $(WORST_PATHS)
	XTC_WORST_MODE=func XTC_WORST_CORNER=fast $(WORST_PATHS)
	XTC_WORST_MODE=shift XTC_WORST_CORNER=slow $(WORST_PATHS)
	XTC_WORST_MODE=shift XTC_WORST_CORNER=fast $(WORST_PATHS)
	( printf '%-16s %-5s %-4s %-5s %8s  %s  %s\n' group mode corner check slack start end; \
	  cat $(WORST_OUT)/func_slow.summary $(WORST_OUT)/func_fast.summary \
	      $(WORST_OUT)/shift_slow.summary $(WORST_OUT)/shift_fast.summary ) > $(WORST_OUT)/summary.txt
	cat $(WORST_OUT)/summary.txt

worst-paths-test:
	XTC_WORST_SIGNOFF=$(WORST_SIGNOFF) tests/worst_paths_fails.sh

# clock tree and repair cell counts of the final layout (a report)
clock-figures: final
	XTC_FIGURES_DB=$(XTC_BUILD)/final.odb $(PLACE_ROUTE) scripts/clock_figures.tcl

utilization-final: final
	XTC_UTILIZATION_DB=$(XTC_BUILD)/final.odb $(PLACE_ROUTE) scripts/utilization.tcl

# release 1.5's layout, then the ECO's, and both verdicts at the end
signoff: final
	scripts/ci.sh signoff-run scan-shift-final reset-x clocks-final rules utilization-final \
	    eco-signoff-run eco-scan-shift eco-reset-x eco-clocks eco-rules eco-utilization; \
	    status=$$?; $(MAKE) --no-print-directory verdicts; exit $$status

verdicts:
	@echo "=== verdicts"
	@for name in xtc xtc_eco; do \
	    grep -h "^SIGNOFF " build/signoff/$$name.log 2>/dev/null || echo "$$name: no verdict in build/signoff/$$name.log"; \
	done

# register clock arrival at the slow corner over the floorplan, SRAMs marked
ARRIVAL_TITLE ?= clk_core arrival, slow corner
arrival-picture: final
	XTC_ARRIVAL_DB=$(XTC_BUILD)/final.odb XTC_ARRIVAL_SPEF=$(XTC_BUILD)/final_slow.spef \
	    XTC_ARRIVAL_OUT=$(XTC_BUILD)/reports/clock_arrival.txt $(PLACE_ROUTE) scripts/clock_arrival_map.tcl
	python3 scripts/arrival_picture.py $(XTC_BUILD)/reports/clock_arrival.txt $(XTC_BUILD)/reports/clock_arrival.png \
	    --title "$(ARRIVAL_TITLE)"

# spare groups and their reach over the floorplan
SPARE_TITLE ?= spare groups
spare-picture: final
	XTC_SPARE_DB=$(XTC_BUILD)/final.odb XTC_SPARE_OUT=$(XTC_BUILD)/reports/spare_map.txt \
	    $(PLACE_ROUTE) scripts/spare_map.tcl
	python3 scripts/spare_picture.py $(XTC_BUILD)/reports/spare_map.txt $(XTC_BUILD)/reports/spares.png \
	    --title "$(SPARE_TITLE)"

# the README's picture, reduced from the finishing stage's image of the ECO's layout
picture: eco-final
	convert $(ECO_BUILD)/final.png -resize 640x -colors 64 doc/layout.png

ci:
	scripts/ci.sh model-test check-cases counter-proof counter-proof-test lanes3 lanes3-test feed-points-test function \
	    place early floorplan-check route-check equiv own-check-tests eco-plan-test

# the ECO's layout from release 1.5's, kept out of ci until its run time is known
# the ECO's layout checks that ci leaves out for their time
ci-eco-layout:
	scripts/ci.sh eco-route-check eco-frozen eco-scan-shift eco-rules

# release 1.6: SATURATED in metal alone on release 1.5's layout
eco-bench: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco-bench

eco-synth: eco-source
	$(KEYED) eco-synth build/eco/syn/xtc.v -- $(ECO_DESIGN) $(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk \
	    -- $(call SYNTHESIZE_DESIGN,build/eco/syn,$(ECO_DESIGN))

# taps of the change in release 1.5's netlist, their slack on its layout and
# the spare cells that take the change's gates
eco-find: final
	$(KEYED) eco-find $(ECO_PLAN)/tap_candidates.tsv -- build/keys/final.key scripts/eco_plan.py \
	    -- python3 scripts/eco_plan.py find --netlist $(XTC_BUILD)/final.v --out $(ECO_PLAN)

eco-taps: eco-find
	$(KEYED) eco-taps $(ECO_PLAN)/tap_slack.tsv -- build/keys/eco-find.key $(SDC) flow/settings.tcl scripts/views.tcl \
	    flow/eco_taps.tcl \
	    -- env XTC_ECO_BASE=$(XTC_BUILD) XTC_ECO_OUT=$(ECO_PLAN) $(PLACE_ROUTE) flow/eco_taps.tcl

eco-plan: eco-taps
	$(KEYED) eco-plan $(ECO_PLAN)/eco_edits.tcl -- build/keys/eco-taps.key scripts/eco_plan.py \
	    -- python3 scripts/eco_plan.py assign --netlist $(XTC_BUILD)/final.v --def $(XTC_BUILD)/final.def --out $(ECO_PLAN)

# the scan chains keep release 1.5's order, since the spare flops were on them from the start
eco-layout: eco-plan
	mkdir -p $(ECO_BUILD)
	cp $(XTC_BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt
	$(KEYED) eco-layout $(ECO_BUILD)/5_eco.odb -- build/keys/eco-plan.key $(SDC) $(FLOW_COMMON) flow/eco_saturated.tcl \
	    -- env XTC_ECO_BASE=$(XTC_BUILD) XTC_ECO_PLAN=$(ECO_PLAN) XTC_ECO_OUT=$(ECO_BUILD) $(PLACE_ROUTE) flow/eco_saturated.tcl
	python3 scripts/eco_plan.py compare --def $(XTC_BUILD)/final.def --final-def $(ECO_BUILD)/5_eco.def

eco-plan-test:
	tests/eco_plan_fails.sh

# the spare cells that the ECO uses and its wires over release 1.5's spare map
ECO_PICTURE_TITLE ?= release 1.6 change: spares used and new wires
eco-picture: eco-plan
	XTC_SPARE_DB=$(XTC_BUILD)/final.odb XTC_SPARE_OUT=$(XTC_BUILD)/reports/spare_map.txt \
	    $(PLACE_ROUTE) scripts/spare_map.tcl
	python3 scripts/eco_picture.py $(XTC_BUILD)/reports/spare_map.txt $(ECO_PLAN)/eco_plan.csv \
	    $(ECO_PLAN)/eco_spares.png --title "$(ECO_PICTURE_TITLE)"

eco-final: eco-layout
	$(KEYED) eco-final $(ECO_BUILD)/final.gds -- build/keys/eco-layout.key $(FLOW_COMMON) flow/finish.tcl flow/spares.tcl \
	    scripts/merge_gds.py -- env XTC_BUILD=$(ECO_BUILD) $(PLACE_ROUTE) flow/finish.tcl

eco-signoff-run: eco-final eco-synth feed-points
	mkdir -p build/signoff
	set -o pipefail; $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/xtc_eco 2>&1 | tee build/signoff/xtc_eco.log

# what the change left of release 1.5's layout
eco-frozen: eco-final
	$(ECO_SIGNOFF) --only lock,frozen --out build/signoff/eco-frozen

eco-route-check: eco-layout
	python3 scripts/check_route.py $(ECO_BUILD)/reports/5_eco_summary.rpt --name xtc_eco

# own checks on the ECO's layout
eco-scan-shift: eco-final
	python3 scripts/scan_shift.py --db $(ECO_BUILD)/final.odb --chains $(ECO_BUILD)/scan_chains.txt \
	    --work build/checks/scan-eco

# on the synthesized netlist, as for release 1.5: the layout's scan_out
# follows the last register of its chain, which may have no reset
eco-reset-x: eco-synth
	python3 scripts/reset_x.py --design $(ECO_DESIGN) --netlist build/eco/syn/xtc.v --work build/checks/reset_x-eco

eco-clocks: eco-final
	mkdir -p $(ECO_BUILD)/spef
	ln -sf ../final_slow.spef $(ECO_BUILD)/spef/slow.spef
	ln -sf ../final_fast.spef $(ECO_BUILD)/spef/fast.spef
	XTC_CLOCK_DB=$(ECO_BUILD)/final.odb XTC_SPEF_DIR=$(ECO_BUILD)/spef $(PLACE_ROUTE) scripts/clock_report.tcl

eco-rules: eco-final
	XTC_RULES_DB=$(ECO_BUILD)/final.odb $(PLACE_ROUTE) scripts/rule_report.tcl

eco-utilization: eco-final
	XTC_UTILIZATION_DB=$(ECO_BUILD)/final.odb $(PLACE_ROUTE) scripts/utilization.tcl

eco-checks: eco-scan-shift eco-reset-x eco-clocks eco-rules eco-utilization

clean:
	rm -rf build/*
