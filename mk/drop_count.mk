# release 2.1: DROP_COUNT saturates, made as a metal-only change on the 1.2 GHz grade's base
# Its patches stand in eco/drop_count/ and are applied to a copy of release 1.1's patched sources,
# which release 1.1 and the base keep reading unchanged. Synthesis and the layout stage take the
# grade's settings: make GRADE=1200 eco-drop-count.
CHANGE         := build/$(DESIGN)_1200_eco
CHANGE_SOURCE  := $(CHANGE)/src
CHANGE_PATCHES := $(sort $(wildcard eco/drop_count/*.patch))
CHANGE_RTL     := $(addprefix $(CHANGE_SOURCE)/,$(FROZEN_RTL))
CHANGE_BASE    := build/$(DESIGN)_1200/final/$(DESIGN)

.PHONY: change-source change-synth eco-drop-count change-gds change-checks change-masks change-views change-image change-drc-fails \
        change-views-readback

$(CHANGE_SOURCE)/inputs.sha256: $(ECO_SOURCE)/inputs.sha256 $(CHANGE_PATCHES) FORCE
	$(sums)

$(CHANGE_SOURCE)/stamp: $(CHANGE_SOURCE)/inputs.sha256 $(ECO_SOURCE)/stamp
	rm -rf $(CHANGE_SOURCE)/rtl $(CHANGE_SOURCE)/tb $(CHANGE_SOURCE)/models
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/models $(CHANGE_SOURCE)/
	for patch in $(CHANGE_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(CHANGE_SOURCE) < $$patch || exit 1; done
	@touch $@

change-source: $(CHANGE_SOURCE)/stamp

$(CHANGE_RTL): $(CHANGE_SOURCE)/stamp
	@test -f $@

# synthesis of the patched copy at the grade's settings: sign-off's reference for equivalence
$(CHANGE)/synth/inputs.sha256: $(CHANGE_SOURCE)/stamp $(SDC_FILES) tools/synth.tcl tools/tools.mk $(STACK_FILES) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(CHANGE_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(STACK_FILES) > $@.new.$$$$ && \
	    echo "period $(CORE_PERIOD_PS)" >> $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(CHANGE)/synth/$(DESIGN).v: $(CHANGE)/synth/inputs.sha256 $(STACK)/stamp
	@test -n "$(CORE_PERIOD_PS)" || { echo "change: synthesis takes the grade's settings, make GRADE=1200"; exit 1; }
	$(SYNTH_RUN) $@ constraints/$(DESIGN).func.sdc $(CHANGE)/synth/reports $(CHANGE_RTL) > $(CHANGE)/synth/synth.log 2>&1 || (tail -20 $(CHANGE)/synth/synth.log; exit 1)
	@$(SYNTH_NOTES) $(CHANGE)/synth/synth.log || true

change-synth: $(CHANGE)/synth/$(DESIGN).v

# the change on the base's final database: spare gates connected, new branches routed on M2 to M4
# the netlist change and the scratch routing, the splice into the base's DEF, and the changed
# database with its parasitics and timing
export CHANGE_BUILD = $(CHANGE)

$(CHANGE)/layout/inputs.sha256: $(CHANGE_BASE).def $(CHANGE_BASE).spef $(CHANGE)/synth/$(DESIGN).v $(SDC_FILES) \
                                $(FLOW_LIB) flow/eco_drop_count.tcl flow/eco_splice.py flow/eco_drop_count_final.tcl flow/eco_drc.tcl \
                                tools/tools.mk $(STACK_FILES) FORCE
	$(sums)

$(CHANGE)/layout/$(DESIGN).def: $(CHANGE)/layout/inputs.sha256
	@rm -f $@
	@test -n "$(CORE_PERIOD_PS)" || { echo "change: the layout stage takes the grade's settings, make GRADE=1200"; exit 1; }
	$(PNR_RUN) flow/eco_drop_count.tcl > $(CHANGE)/layout/eco.log 2>&1 || (tail -20 $(CHANGE)/layout/eco.log; exit 1)
	@grep -E '^eco:' $(CHANGE)/layout/eco.log | cut -c1-200
	python3 flow/eco_splice.py $(CHANGE)/layout > $(CHANGE)/layout/splice.log 2>&1 || (tail -5 $(CHANGE)/layout/splice.log; exit 1)
	@tail -1 $(CHANGE)/layout/splice.log
	$(PNR_RUN) flow/eco_drop_count_final.tcl > $(CHANGE)/layout/final.log 2>&1 || (rm -f $@; tail -20 $(CHANGE)/layout/final.log; exit 1)
	@grep -E '^(eco|after):' $(CHANGE)/layout/final.log | cut -c1-200
	DRC_DEF=$(CHANGE_BASE).def DRC_REGION=$(CHANGE)/layout/region.txt DRC_REPORT=$(CHANGE)/layout/reports/drc_base.rpt \
	    openroad -threads $(THREADS) -no_splash -exit flow/eco_drc.tcl > $(CHANGE)/layout/drc_base.log 2>&1 || \
	    (rm -f $@; tail -5 $(CHANGE)/layout/drc_base.log; exit 1)
	DRC_DEF=$@ DRC_REGION=$(CHANGE)/layout/region.txt DRC_REPORT=$(CHANGE)/layout/reports/drc_region.rpt \
	DRC_BASELINE=$(CHANGE)/layout/reports/drc_base.rpt \
	    openroad -threads $(THREADS) -no_splash -exit flow/eco_drc.tcl > $(CHANGE)/layout/drc.log 2>&1 || \
	    (rm -f $@; tail -5 $(CHANGE)/layout/drc.log; exit 1)
	@grep '^eco_drc:' $(CHANGE)/layout/drc.log

eco-drop-count: $(CHANGE)/layout/$(DESIGN).def

$(CHANGE)/layout/$(DESIGN).gds: $(CHANGE)/layout/$(DESIGN).def flow/gds.py
	klayout -zz -rd def=$(CHANGE)/layout/$(DESIGN).def -rd out=$@ -r flow/gds.py > $(CHANGE)/layout/gds.log 2>&1 || (tail -5 $(CHANGE)/layout/gds.log; exit 1)
	@grep '^gds:' $(CHANGE)/layout/gds.log

change-gds: $(CHANGE)/layout/$(DESIGN).gds

# the project's own checks on the changed layout, with the spares that the change took
CHANGE_LAYOUT := $(CHANGE)/layout/$(DESIGN)
CHANGE_CHECKS := CHECKS=$(CHANGE)/checks EQUIV_RTL="$(CHANGE_RTL)" EQUIV_LAYOUT=$(CHANGE_LAYOUT).def \
                 FLOORPLAN_LAYOUT=$(CHANGE_LAYOUT).def SCAN_LAYOUT=$(CHANGE_LAYOUT).def \
                 XPROP_NETLIST=$(CHANGE_LAYOUT).def XPROP_DESIGN=designs/$(DESIGN)_1200_eco.json \
                 SLVT_LAYOUT=$(CHANGE_LAYOUT).def GDS_LAYOUT=$(CHANGE_LAYOUT).gds GDS_DEF=$(CHANGE_LAYOUT).def \
                 CLOCK_LAYOUT=$(CHANGE_LAYOUT).def CLOCK_SPEF=$(CHANGE_LAYOUT).spef \
                 CHECK_SPARES=1 CHECK_SPARES_USED=$(CHANGE)/layout/spares_used.txt FLOORPLAN_LOG=$(CHANGE)/check_floorplan.log

change-checks: $(CHANGE_LAYOUT).gds
	$(MAKE) --no-print-directory checks $(CHANGE_CHECKS)

# the masks that the change makes again: shapes added and removed on each layer, M5 to M7 and
# their vias held
change-masks: $(CHANGE_LAYOUT).gds
	$(MAKE) --no-print-directory report-mask-changes MASKS_BASE_GDS=$(CHANGE_BASE).gds \
	    MASKS_CHANGED_GDS=$(CHANGE_LAYOUT).gds MASKS_OUT=$(CHANGE)/masks/mask_changes.tsv MASKS_HELD="M5 M6 M7 V4 V5 V6"

# hand-off views of the changed layout, read back, and its abstract against release 1.1's
CHANGE_VIEWS := VIEWS=$(CHANGE)/views VIEWS_WORK=$(CHANGE)/views-work VIEWS_FINAL=$(CHANGE_LAYOUT) \
                VIEWS_STAGE_INPUTS=$(CHANGE)/layout/inputs.sha256

change-views: $(CHANGE_LAYOUT).gds
	$(MAKE) --no-print-directory views $(CHANGE_VIEWS)

change-views-readback: $(CHANGE_LAYOUT).gds
	$(MAKE) --no-print-directory views-readback $(CHANGE_VIEWS)
	$(MAKE) --no-print-directory check-lef-compare LEF_REFERENCE=$(ECO)/views/$(DESIGN).lef \
	    LEF_CANDIDATE=$(CHANGE)/views/$(DESIGN).lef LEF_COMPARE_FOLDER=$(CHANGE)/lef_compare

# the changed region, with the spare gates taken in red
change-image: $(CHANGE_LAYOUT).gds scripts/eco_image.py
	klayout -zz -rd def=$(CHANGE_LAYOUT).def -rd cells=$(CHANGE)/layout/reports/spares_used.tsv \
	    -rd out=doc/drop_count_change.png -rd margin=8 -r scripts/eco_image.py

# the region check must find the base's own violations new against a baseline that has none
change-drc-fails: $(CHANGE_LAYOUT).gds
	@if DRC_DEF=$(CHANGE_BASE).def DRC_REGION=$(CHANGE)/layout/region.txt DRC_REPORT=$(CHANGE)/layout/reports/drc_case.rpt \
	    DRC_BASELINE=tests/cases/eco_drc/no_violations.rpt \
	    openroad -threads $(THREADS) -no_splash -exit flow/eco_drc.tcl > $(CHANGE)/layout/drc_case.log 2>&1; then \
	    echo "eco_drc passed the base's region against an empty baseline"; exit 1; fi
	@grep -q '^eco_drc: [1-9][0-9]* violations .*, [1-9][0-9]* not in the baseline' $(CHANGE)/layout/drc_case.log || \
	    (tail -5 $(CHANGE)/layout/drc_case.log; exit 1)
	@echo "eco_drc refuses the base's region against tests/cases/eco_drc: $$(grep -c '^eco_drc: new' $(CHANGE)/layout/drc_case.log) violations"
