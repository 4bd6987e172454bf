# hand-off views of the final routed database
VIEWS         := $(BUILD)/views
VIEWS_WORK    := $(if $(GRADE),$(BUILD)/views-work,build/views-work)
VIEWS_FINAL   := $(BUILD)/final/$(DESIGN)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift
VIEWS_STAGE_INPUTS := $(BUILD)/final/inputs.sha256

# the view scripts take their folders and database from these
export VIEWS_DIR = $(VIEWS)
export VIEWS_WORK
export VIEWS_DB = $(VIEWS_FINAL).odb

VIEWS_LIBS     := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN)_$(corner)_$(mode).lib))
VIEWS_SPEFS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEWS_NETLISTS := $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lvs.v
VIEWS_SDCS     := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN).$(mode).sdc)
VIEWS_FILES    := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS_LIBS) $(VIEWS_NETLISTS) $(VIEWS_SPEFS) \
                  $(VIEWS_SDCS) $(VIEWS)/$(DESIGN).odb $(VIEWS)/$(DESIGN).def

.PHONY: views

# The views are made from whatever final database is there, and never ask for the stages to be
# rebuilt: the final files are hashed here rather than named as prerequisites.
VIEWS_SOURCE := $(VIEWS_FINAL).odb $(VIEWS_FINAL).def $(VIEWS_FINAL).gds $(STACK)/asap7_tech_m7.lef $(STACK)/setRC.tcl

$(VIEWS_WORK)/source.sha256: FORCE
	@mkdir -p $(dir $@)
	@for file in $(VIEWS_SOURCE); do test -f $$file || { echo "views: no $$file, which make final writes"; exit 1; }; done
	@sha256sum $(VIEWS_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the command behind each view, for the manifest; $(call views_record,FILES,COMMAND)
views_record = mkdir -p $(VIEWS_WORK)/commands && \
               for file in $(1); do printf '%s\t%s\n' "$$file" '$(subst ','\'',$(strip $(2)))'; done \
               > $(VIEWS_WORK)/commands/$(notdir $@).tsv

# abstract and netlists, in one session of the router
VIEWS_DB_RUN = $(PNR_RUN) flow/views.tcl

$(VIEWS_WORK)/views.stamp: $(VIEWS_WORK)/source.sha256 flow/views.tcl
	@mkdir -p $(VIEWS)
	$(VIEWS_DB_RUN) > $(VIEWS_WORK)/views.log 2>&1 || (tail -20 $(VIEWS_WORK)/views.log; exit 1)
	@grep '^views:' $(VIEWS_WORK)/views.log
	@$(call views_record,$(VIEWS_NETLISTS),$(VIEWS_DB_RUN))
	@touch $@

$(VIEWS_NETLISTS) $(VIEWS_WORK)/abstract.lef: $(VIEWS_WORK)/views.stamp
	@test -f $@

# parasitics, extracted as sign-off extracts them
VIEWS_TECH_LEF ?=
VIEWS_EXTRACT_RUN = EXTRACT_DEF=$(VIEWS_FINAL).def EXTRACT_SPEFS="$(VIEWS_SPEFS)" EXTRACT_TECH_LEF=$(VIEWS_TECH_LEF) \
                    openroad -threads $(THREADS) -no_splash -exit scripts/views_extract.tcl

$(VIEWS_WORK)/extract.stamp: $(VIEWS_WORK)/source.sha256 scripts/views_extract.tcl
	@mkdir -p $(VIEWS)
	$(VIEWS_EXTRACT_RUN) > $(VIEWS_WORK)/extract.log 2>&1 || (tail -20 $(VIEWS_WORK)/extract.log; exit 1)
	@grep '^views_extract:' $(VIEWS_WORK)/extract.log
	@$(call views_record,$(VIEWS_SPEFS),$(VIEWS_EXTRACT_RUN))
	@touch $@

$(VIEWS_SPEFS): $(VIEWS_WORK)/extract.stamp
	@test -f $@

# GDS, checked for shapes above M7
VIEWS_GDS_CHECK = $(PYTHON_EXE) scripts/check_gds_layers.py --gds $(VIEWS)/$(DESIGN).gds --lyt $(PLATFORM)/KLayout/asap7.lyt

$(VIEWS)/$(DESIGN).gds: $(VIEWS_WORK)/source.sha256 scripts/check_gds_layers.py
	@mkdir -p $(VIEWS)
	cp $(VIEWS_FINAL).gds $@
	@$(VIEWS_GDS_CHECK) > $(VIEWS_WORK)/gds_layers.log 2>&1 || \
	    (grep -E '^FAIL|^check_gds_layers|rror' $(VIEWS_WORK)/gds_layers.log || tail -5 $(VIEWS_WORK)/gds_layers.log; rm -f $@; exit 1)
	@echo "views: $@ has no shape on V7, M8, V8, M9 or V9"
	@$(call views_record,$@,cp $(VIEWS_FINAL).gds $@ && $(VIEWS_GDS_CHECK))

# LEF: the router's abstract with the pins kept open, and the supply pins on the fed straps
VIEWS_LEF_RUN = $(PYTHON_EXE) scripts/views_lef.py --abstract $(VIEWS_WORK)/abstract.lef --def $(VIEWS_FINAL).def \
                --technology $(STACK)/asap7_tech_m7.lef --sources $(VIEWS_WORK)/power_sources.toml --out $(VIEWS)/$(DESIGN).lef
VIEWS_FEED_RUN = POWER_DEF=$(VIEWS_FINAL).def POWER_OUT=$(VIEWS_WORK)/power_sources.toml \
                 POWER_FEED_PITCH=$(POWER_FEED_PITCH) openroad -no_splash -exit scripts/power_sources.tcl

$(VIEWS)/$(DESIGN).lef: $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/source.sha256 scripts/views_lef.py scripts/power_sources.tcl
	$(VIEWS_FEED_RUN) > $(VIEWS_WORK)/power_sources.log 2>&1 || (tail -5 $(VIEWS_WORK)/power_sources.log; exit 1)
	@grep '^power_sources' $(VIEWS_WORK)/power_sources.log
	$(VIEWS_LEF_RUN)
	@$(call views_record,$@,$(VIEWS_FEED_RUN) && $(VIEWS_LEF_RUN))

# Liberty: one session of the router for each corner and mode
views_corner = $(word 1,$(subst _, ,$(1)))
views_mode   = $(word 2,$(subst _, ,$(1)))
VIEWS_TIMING_RUN = VIEWS_CORNER=$(call views_corner,$*) VIEWS_MODE=$(call views_mode,$*) $(PNR_RUN) flow/views_timing.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_WORK)/extract.stamp flow/views_corner.tcl flow/views_timing.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_WORK)/timing
	$(VIEWS_TIMING_RUN) > $(VIEWS_WORK)/timing/$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/timing/$*.log; exit 1)
	@grep '^views_timing:' $(VIEWS_WORK)/timing/$*.log
	@$(call views_record,$@,$(VIEWS_TIMING_RUN))

# SDC for integration, written out from the project's, with the mean clock arrivals of every corner
VIEWS_ARRIVALS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing/arrival_$(corner).txt)
VIEWS_SDC_RUN = tclsh scripts/views_sdc.tcl constraints/$(DESIGN).$*.sdc $(VIEWS)/$(DESIGN).$*.sdc -arrival $(VIEWS_WORK)/arrival.txt \
                -reference $(VIEWS_WORK)/timing/reference.txt
VIEWS_REFERENCE_RUN = $(PNR_RUN) flow/views_reference.tcl

$(VIEWS_WORK)/timing/reference.txt: $(VIEWS_WORK)/extract.stamp flow/views_reference.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_WORK)/timing
	$(VIEWS_REFERENCE_RUN) > $(VIEWS_WORK)/timing/reference.log 2>&1 || (tail -20 $(VIEWS_WORK)/timing/reference.log; exit 1)
	@grep '^views_reference:' $(VIEWS_WORK)/timing/reference.log

$(VIEWS)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc scripts/views_sdc.tcl $(VIEWS_WORK)/timing/reference.txt \
                          $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_func.lib)
	@cat $(VIEWS_ARRIVALS) > $(VIEWS_WORK)/arrival.txt
	$(VIEWS_SDC_RUN)
	@$(call views_record,$@,cat $(VIEWS_ARRIVALS) > $(VIEWS_WORK)/arrival.txt && $(VIEWS_SDC_RUN))

# routed database
$(VIEWS)/$(DESIGN).odb $(VIEWS)/$(DESIGN).def: $(VIEWS)/$(DESIGN).%: $(VIEWS_WORK)/source.sha256
	@mkdir -p $(VIEWS)
	cp $(VIEWS_FINAL).$* $@
	@$(call views_record,$@,cp $(VIEWS_FINAL).$* $@)

# manifest
VIEWS_MANIFEST_RUN = $(PYTHON_EXE) scripts/views_manifest.py --views $(VIEWS) --records $(VIEWS_WORK)/commands \
                     --source $(VIEWS_WORK)/source.sha256 --stage-inputs $(VIEWS_STAGE_INPUTS) --out $(VIEWS)/manifest.json

views: $(VIEWS_FILES)
	$(VIEWS_MANIFEST_RUN)

# each view read once by the tool that takes it
VIEWS_READBACK := $(VIEWS_WORK)/readback

.PHONY: views-readback
views-readback: $(VIEWS_FILES)
	@rm -rf $(VIEWS_READBACK) && mkdir -p $(VIEWS_READBACK)
	@for mode in $(VIEWS_MODES); do \
	    tclsh scripts/views_sdc.tcl constraints/$(DESIGN).$$mode.sdc $(VIEWS_READBACK)/$(DESIGN).$$mode.ports.sdc \
	        -leave_out set_driving_cell || exit 1; \
	done
	@$(PYTHON_EXE) scripts/views_readback.py wrapper --netlist $(VIEWS)/$(DESIGN).v --out $(VIEWS_READBACK)/wrapper.v
	@$(PYTHON_EXE) scripts/views_readback.py pins --lef $(VIEWS)/$(DESIGN).lef --def $(VIEWS)/$(DESIGN).def
	@$(PYTHON_EXE) scripts/views_readback.py spef --ours $(VIEWS)/$(DESIGN)_ss.spef --theirs $(VIEWS_FINAL).spef
	@openroad -threads $(THREADS) -no_splash -exit scripts/views_readback_pnr.tcl > $(VIEWS_READBACK)/pnr.log 2>&1 || \
	    (tail -5 $(VIEWS_READBACK)/pnr.log; exit 1)
	@grep '^views_readback_pnr' $(VIEWS_READBACK)/pnr.log
	@openroad -threads $(THREADS) -no_splash -exit scripts/views_readback_lvs.tcl > $(VIEWS_READBACK)/lvs.log 2>&1; \
	    status=$$?; grep '^views_readback_lvs' $(VIEWS_READBACK)/lvs.log || tail -5 $(VIEWS_READBACK)/lvs.log; exit $$status
	@for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	    case=$${corner}_$$mode; \
	    VIEWS_CORNER=$$corner VIEWS_MODE=$$mode $(PNR_RUN) flow/views_ports.tcl \
	        > $(VIEWS_READBACK)/block_$$case.log 2>&1 || { tail -5 $(VIEWS_READBACK)/block_$$case.log; exit 1; }; \
	    for side in model netlist; do \
	        VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SIDE=$$side sta -threads $(THREADS) -no_splash -exit \
	            scripts/views_readback_timing.tcl > $(VIEWS_READBACK)/$${side}_$$case.log 2>&1 || \
	            { tail -5 $(VIEWS_READBACK)/$${side}_$$case.log; exit 1; }; \
	    done; \
	    grep -h -E '^views_(ports|readback):' $(VIEWS_READBACK)/block_$$case.log $(VIEWS_READBACK)/model_$$case.log \
	        $(VIEWS_READBACK)/netlist_$$case.log; \
	    $(PYTHON_EXE) scripts/views_readback.py compare --model $(VIEWS_READBACK)/model_$$case.tsv \
	        --block $(VIEWS_READBACK)/block_$$case.tsv --sdc $(VIEWS_READBACK)/$(DESIGN).$$mode.ports.sdc \
	        --out $(VIEWS_READBACK)/compare_$$case.tsv > $(VIEWS_READBACK)/compare_$$case.txt || exit 1; \
	done; done
	@echo "views-readback: port arcs in $(VIEWS_READBACK)/compare_*.txt"

# settling of scan_en at its enables, from the final layout at SS and FF
SCAN_ENABLE_LAYOUT  ?= $(VIEWS_FINAL).def
SCAN_ENABLE_SDC     ?= constraints/$(DESIGN).func.sdc
SCAN_ENABLE_CORNERS := SS FF
SCAN_ENABLE_SPEF_SS ?= $(VIEWS_FINAL).spef
SCAN_ENABLE_SPEF_FF ?= $(VIEWS_FINAL).spef
SCAN_ENABLE_FOLDER  ?= $(BUILD)/scan_enable
SCAN_ENABLE_LINES   := 'corner' 'scan_en driven by' 'slew at the port' 'latest arrival' 'worst slew' \
                       'clk [0-9]+ enables, settle' 'pclk [0-9]+ enables, settle' '[A-Z]+ done'

.PHONY: scan-enable-report
scan-enable-report: $(STACK)/stamp
	@rm -rf $(SCAN_ENABLE_FOLDER) && mkdir -p $(SCAN_ENABLE_FOLDER)
	@test -f "$(SCAN_ENABLE_LAYOUT)" || { echo "scan-enable-report: no layout $(SCAN_ENABLE_LAYOUT)"; exit 1; }
	@$(foreach corner,$(SCAN_ENABLE_CORNERS),test -f "$(SCAN_ENABLE_SPEF_$(corner))" || \
	    { echo "scan-enable-report: no $(corner) parasitics '$(SCAN_ENABLE_SPEF_$(corner))'"; exit 1; };)
	@status=0; sessions=""; \
	$(foreach corner,$(SCAN_ENABLE_CORNERS), \
	    SCAN_ENABLE_DEF=$(SCAN_ENABLE_LAYOUT) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF_$(corner)) SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) \
	    SCAN_ENABLE_CORNER=$(corner) openroad -no_splash -exit scripts/report_scan_enable.tcl \
	    > $(SCAN_ENABLE_FOLDER)/$(corner).log 2>&1 & sessions="$$sessions $$!";) \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	    log=$(SCAN_ENABLE_FOLDER)/$$corner.log; \
	    grep -E '^(FAIL|report_scan_enable:)' $$log || tail -5 $$log; \
	    for line in $(SCAN_ENABLE_LINES); do \
	        grep -Eq "^report_scan_enable: $$line" $$log || { echo "scan-enable-report: no line '$$line' for $$corner"; status=1; }; \
	    done; \
	done; \
	exit $$status
