# release 1.1: the functional change on release 1.0's routed database
# The frozen sources stay as they are; the change is a set of patches applied to a copy.
ECO         := build/$(DESIGN)_eco
ECO_SOURCE  := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco-layout eco-gds eco-checks eco-views eco-views-readback

$(ECO_SOURCE)/inputs.sha256: $(FROZEN_RTL) $(wildcard tb/*) $(wildcard models/*) $(ECO_PATCHES) $(BENCH_PATCHES) \
                             $(BENCH_INCLUDES) FORCE
	$(sums)

$(ECO_SOURCE)/stamp: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/models
	cp -r rtl tb models $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(call bench_apply,$(ECO_SOURCE))
	@touch $@

eco-source: $(ECO_SOURCE)/stamp

# synthesis of the patched copy, for equivalence and to read the cells that the change adds
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(FROZEN_RTL))

$(ECO_RTL): $(ECO_SOURCE)/stamp
	@test -f $@

$(ECO)/synth/inputs.sha256: $(ECO_SOURCE)/stamp $(SDC_FILES) tools/synth.tcl tools/tools.mk $(STACK_FILES) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(STACK_FILES) > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha256 $(STACK)/stamp
	$(SYNTH_RUN) $@ constraints/$(DESIGN).func.sdc $(ECO)/synth/reports $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 || (tail -20 $(ECO)/synth/synth.log; exit 1)
	@$(SYNTH_NOTES) $(ECO)/synth/synth.log || true

eco-synth: $(ECO)/synth/$(DESIGN).v

# the change on release 1.0's final database
$(ECO)/layout/inputs.sha256: $(RELEASE)/final/$(DESIGN).gds $(RELEASE)/final/$(DESIGN).odb $(SDC_FILES) $(FLOW_LIB) flow/eco_status_copy.tcl tools/tools.mk FORCE
	$(sums)

$(ECO)/layout/$(DESIGN).odb: $(ECO)/layout/inputs.sha256
	$(PNR_RUN) flow/eco_status_copy.tcl > $(ECO)/layout/eco.log 2>&1 || (tail -20 $(ECO)/layout/eco.log; exit 1)
	@grep -E '^eco:' $(ECO)/layout/eco.log | cut -c1-200

eco-layout: $(ECO)/layout/$(DESIGN).odb

$(ECO)/layout/$(DESIGN).gds: $(ECO)/layout/$(DESIGN).odb flow/gds.py
	klayout -zz -rd def=$(ECO)/layout/$(DESIGN).def -rd out=$@ -r flow/gds.py > $(ECO)/layout/gds.log 2>&1 || (tail -5 $(ECO)/layout/gds.log; exit 1)
	@grep '^gds:' $(ECO)/layout/gds.log

eco-gds: $(ECO)/layout/$(DESIGN).gds

# the project's own checks and the hand-off views, on the changed layout
ECO_CHECKS := CHECKS=$(ECO)/checks EQUIV_RTL="$(ECO_RTL)" EQUIV_LAYOUT=$(ECO)/layout/$(DESIGN).def \
              FLOORPLAN_LAYOUT=$(ECO)/layout/$(DESIGN).def SCAN_LAYOUT=$(ECO)/layout/$(DESIGN).def \
              XPROP_NETLIST=$(ECO)/layout/$(DESIGN).def XPROP_DESIGN=designs/$(DESIGN)_eco.json \
              SLVT_LAYOUT=$(ECO)/layout/$(DESIGN).def GDS_LAYOUT=$(ECO)/layout/$(DESIGN).gds \
              GDS_DEF=$(ECO)/layout/$(DESIGN).def CLOCK_LAYOUT=$(ECO)/layout/$(DESIGN).def \
              CLOCK_SPEF=$(ECO)/layout/$(DESIGN).spef FLOORPLAN_LOG=$(ECO)/check_floorplan.log

eco-checks: $(ECO)/layout/$(DESIGN).gds
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

ECO_VIEWS := VIEWS=$(ECO)/views VIEWS_WORK=$(ECO)/views-work VIEWS_FINAL=$(ECO)/layout/$(DESIGN) \
             VIEWS_STAGE_INPUTS=$(ECO)/layout/inputs.sha256

eco-views: $(ECO)/layout/$(DESIGN).gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-readback: $(ECO)/layout/$(DESIGN).gds
	$(MAKE) --no-print-directory views-readback $(ECO_VIEWS)
