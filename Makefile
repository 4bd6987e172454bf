DESIGN    := hj_slice
RELEASE   := build/$(DESIGN)
BUILD     := $(RELEASE)
STACK     := build/platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

FROZEN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)
RTL_FILES  := $(FROZEN_RTL)

include tools/tools.mk
include flow/config.mk

# A speed grade (GRADE=1200) is another implementation with its own build folder, sources and
# settings, which its settings file gives; without GRADE the released design is built.
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
export FLOW_BUILD = $(BUILD)
SDC_FILES := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
FLOW_LIB  := flow/setup.tcl flow/scan.tcl flow/report.tcl flow/config.mk $(if $(GRADE),flow/grade_$(GRADE).mk)

.PHONY: all stack synth floorplan place cts route final eco check check-fails power-sources image routed-image ci clean versions FORCE
all: place check

# A stage is redone only when the content of its inputs changes: each writes the checksums of its
# inputs to a file that is replaced only when they differ, and the stage depends on that file. The
# new sums go to a file of the shell's own, since make signoff runs two builds that share stages.
define sums
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# seven-metal stack
STACK_INPUTS := scripts/make_stack.tcl $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
                $(PLATFORM)/fastroute.tcl $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/config.mk
STACK_FILES  := $(STACK)/asap7_tech_m7.lef $(STACK)/setRC.tcl $(STACK)/fastroute.tcl $(STACK)/make_tracks.tcl

$(STACK)/inputs.sha256: $(STACK_INPUTS) FORCE
	$(sums)

$(STACK)/stamp: $(STACK)/inputs.sha256
	tclsh scripts/make_stack.tcl $(PLATFORM) $(STACK)
	@touch $@

$(STACK_FILES): $(STACK)/stamp
	@test -f $@

stack: $(STACK)/stamp

# synthesis
$(BUILD)/synth/inputs.sha256: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(STACK_FILES) FORCE
	$(sums)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256 $(STACK)/stamp
	@mkdir -p $(dir $@)
	$(SYNTH_RUN) $@ constraints/$(DESIGN).func.sdc $(BUILD)/synth/reports $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@$(SYNTH_NOTES) $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth/$(DESIGN).v

# floorplan: die, macros, scan swap, taps, grid and pins
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v $(SDC_FILES) $(FLOW_LIB) flow/floorplan.tcl \
                                  flow/pdn.tcl flow/pins.tcl tools/tools.mk $(STACK_FILES) $(PIN_SOURCE_DEF) $(PIN_ORDER_DEF) FORCE
	$(sums)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan/floorplan.log; exit 1)
	@grep -E '^floorplan:|^scan:|Design area' $(BUILD)/floorplan/floorplan.log

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# placement, scan stitching and repair
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb $(SDC_FILES) $(FLOW_LIB) flow/place.tcl flow/spares.tcl \
                              flow/spares_select.py tools/tools.mk FORCE
	$(sums)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; exit 1)
	@grep -E '^scan:|^(tns|wns|worst slack)|Design area' $(BUILD)/place/place.log

place: $(BUILD)/place/$(DESIGN).odb

# clock trees, then setup and hold repair at both corners
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb $(SDC_FILES) $(FLOW_LIB) flow/clock.tcl tools/tools.mk FORCE
	$(sums)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(PNR_RUN) flow/clock.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -20 $(BUILD)/cts/cts.log; exit 1)
	@grep -E '^clock:|^scan: leaf|Design area' $(BUILD)/cts/cts.log

cts: $(BUILD)/cts/$(DESIGN).odb

# global route, repair, detailed route and fill
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb $(SDC_FILES) $(FLOW_LIB) flow/route.tcl tools/tools.mk FORCE
	$(sums)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(PNR_RUN) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -20 $(BUILD)/route/route.log; exit 1)
	@grep -E '^(groute|repaired|route):|GRT-9010|GRT-9011' $(BUILD)/route/route.log

route: $(BUILD)/route/$(DESIGN).odb

# last fixes on the routed design: timing on extracted wires, and the nets that detailed
# routing left with a violation; ECO_SPEF_DIR may name sign-off's parasitics
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb $(SDC_FILES) $(FLOW_LIB) flow/eco.tcl tools/tools.mk FORCE
	$(sums)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -20 $(BUILD)/eco/eco.log; exit 1)
	@grep -E '^(before|after|eco):' $(BUILD)/eco/eco.log

eco: $(BUILD)/eco/$(DESIGN).odb

# final database, DEF and GDS, with timing on extracted wires
$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb $(SDC_FILES) $(FLOW_LIB) flow/final.tcl flow/gds.py tools/tools.mk FORCE
	$(sums)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha256
	$(PNR_RUN) flow/final.tcl > $(BUILD)/final/final.log 2>&1 || (tail -20 $(BUILD)/final/final.log; exit 1)
	@grep -E '^final:|Design area' $(BUILD)/final/final.log
	klayout -zz -rd def=$(BUILD)/final/$(DESIGN).def -rd out=$@ -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || (tail -5 $(BUILD)/final/gds.log; exit 1)
	@grep '^gds:' $(BUILD)/final/gds.log

final: $(BUILD)/final/$(DESIGN).gds

# floorplan and scan targets on the placed design
FLOORPLAN_LAYOUT ?= $(BUILD)/place/$(DESIGN).def
FLOORPLAN_LOG    ?= $(BUILD)/check_floorplan.log

check: $(BUILD)/place/$(DESIGN).odb
	CHECK_START=$(BUILD)/floorplan/$(DESIGN).def CHECK_PLACED=$(FLOORPLAN_LAYOUT) \
	CHECK_ROUTER=$(STACK)/fastroute.tcl openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(FLOORPLAN_LOG); exit $$status

# the same check must refuse a floorplan that breaks its rules
check-fails: $(STACK)/stamp
	@mkdir -p $(BUILD)
	@if CHECK_START=tests/cases/check_floorplan/placed.def CHECK_PLACED=tests/cases/check_floorplan/placed.def \
	    CHECK_ROUTER=tests/cases/check_floorplan/router.tcl openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_case.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -q '^FAIL' $(BUILD)/check_floorplan_case.log || (tail -5 $(BUILD)/check_floorplan_case.log; exit 1)
	@echo "check_floorplan refuses tests/cases/check_floorplan: $$(grep -c '^FAIL' $(BUILD)/check_floorplan_case.log) rules"

# feed points on the M7 straps, for sign-off's [power] sources
power-sources: $(BUILD)/power_sources.toml
$(BUILD)/power_sources.toml: $(BUILD)/floorplan/$(DESIGN).odb scripts/power_sources.tcl
	POWER_DEF=$(BUILD)/floorplan/$(DESIGN).def POWER_OUT=$@ openroad -no_splash -exit scripts/power_sources.tcl > $(BUILD)/power_sources.log 2>&1 || (tail -5 $(BUILD)/power_sources.log; exit 1)
	@grep '^power_sources' $(BUILD)/power_sources.log

image: build/flow/place.png
build/flow/place.png: $(BUILD)/place/$(DESIGN).odb scripts/layout_image.py
	@mkdir -p $(dir $@)
	klayout -zz -rd def=$(BUILD)/place/$(DESIGN).def -rd out=$@ -r scripts/layout_image.py

# the routed block's wires, for the documents
ROUTED_IMAGE := doc/layout$(if $(GRADE),_$(GRADE)).png

routed-image: $(BUILD)/final/$(DESIGN).gds scripts/layout_image.py
	klayout -zz -rd def=$(BUILD)/final/$(DESIGN).def -rd out=$(ROUTED_IMAGE) -rd layers=M3,M4,M5,M6 -rd width=1000 \
	    -r scripts/layout_image.py

ci: place check check-fails

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

clean:
	rm -rf $(BUILD) $(STACK)

include mk/checks.mk
include mk/masks.mk
include mk/spares_checks.mk
include mk/ci.mk
include mk/views.mk
include mk/bench.mk
include mk/eco.mk
include mk/drop_count.mk
include mk/mutants_drop_count.mk
include mk/mutant_draws.mk
include mk/bench_misses.mk
include mk/grade_reports.mk
include mk/analysis.mk
include mk/compact.mk
include mk/compact_checks.mk
include mk/grid.mk
include mk/congestion.mk
include mk/router_drc.mk
