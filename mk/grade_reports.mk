REPORT_THREADS := 4

# port margins at each corner
MARGIN_LAYOUT  ?= $(BUILD)/final/$(DESIGN).def
MARGIN_SPEF    ?= $(BUILD)/final/$(DESIGN).spef
MARGIN_SDC     ?= constraints/$(DESIGN).func.sdc
MARGIN_CORNERS := SS TT FF
MARGIN_FOLDER  ?= $(BUILD)/reports/port_margins
MARGIN_LINES   := 'clk period' 'crossings bounded by' 'tuple_in budget' 'tuple_out budget' 'match_in budget' \
                  'match_out budget' 'apb_in budget' 'apb_out budget' 'done'

.PHONY: report-port-margins report-slvt
report-port-margins: $(STACK)/stamp
	@rm -rf $(MARGIN_FOLDER) && mkdir -p $(MARGIN_FOLDER)
	@test -f "$(MARGIN_LAYOUT)" || { echo "report-port-margins: no layout $(MARGIN_LAYOUT)"; exit 1; }
	@test -f "$(MARGIN_SPEF)" || { echo "report-port-margins: no parasitics '$(MARGIN_SPEF)'"; exit 1; }
	@status=0; sessions=""; \
	for corner in $(MARGIN_CORNERS); do \
	    MARGIN_DEF=$(MARGIN_LAYOUT) MARGIN_SPEF=$(MARGIN_SPEF) MARGIN_SDC=$(MARGIN_SDC) MARGIN_CORNER=$$corner \
	        openroad -threads $(REPORT_THREADS) -no_splash -exit scripts/report_port_margins.tcl \
	        > $(MARGIN_FOLDER)/$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in $(MARGIN_CORNERS); do \
	    log=$(MARGIN_FOLDER)/$$corner.log; \
	    grep -E '^(FAIL|Error|report_port_margins:)' $$log || tail -5 $$log; \
	    for line in $(MARGIN_LINES); do \
	        grep -Eq "^report_port_margins: $$corner $$line" $$log || { echo "report-port-margins: no line '$$line' for $$corner"; status=1; }; \
	    done; \
	done; \
	exit $$status

# where the SLVT cells went, at SS
SLVT_REPORT_LAYOUT ?= $(BUILD)/final/$(DESIGN).def
SLVT_REPORT_SPEF   ?= $(BUILD)/final/$(DESIGN).spef
SLVT_REPORT_SDC    ?= constraints/$(DESIGN).func.sdc
SLVT_REPORT_FOLDER ?= $(BUILD)/reports/slvt
SLVT_REPORT_LINES  := 'SS layout' 'SS SLVT cells by the unit' 'SS [0-9]+ SLVT cells of [0-9]+' 'SS per-cell list in'

report-slvt: $(STACK)/stamp
	@rm -rf $(SLVT_REPORT_FOLDER) && mkdir -p $(SLVT_REPORT_FOLDER)
	@test -f "$(SLVT_REPORT_LAYOUT)" || { echo "report-slvt: no layout $(SLVT_REPORT_LAYOUT)"; exit 1; }
	@test -f "$(SLVT_REPORT_SPEF)" || { echo "report-slvt: no parasitics '$(SLVT_REPORT_SPEF)'"; exit 1; }
	@log=$(SLVT_REPORT_FOLDER)/SS.log; \
	SLVT_DEF=$(SLVT_REPORT_LAYOUT) SLVT_SPEF=$(SLVT_REPORT_SPEF) SLVT_SDC=$(SLVT_REPORT_SDC) \
	SLVT_OUT=$(SLVT_REPORT_FOLDER)/slvt_cells.tsv \
	    openroad -threads $(REPORT_THREADS) -no_splash -exit scripts/report_slvt.tcl > $$log 2>&1; \
	status=$$?; \
	sed -n -e '/^report_slvt: SS layout/p' -e '/^report_slvt: SS SLVT cells by the unit/,$$p' $$log | grep . || \
	    grep -E '^(FAIL|Error)' $$log || tail -5 $$log; \
	for line in $(SLVT_REPORT_LINES); do \
	    grep -Eq "^report_slvt: $$line" $$log || { echo "report-slvt: no line '$$line'"; status=1; }; \
	done; \
	exit $$status

# one input port's worst setup and hold paths at SS and FF, and the endpoints that need the hold
# buffers on its net, from the views' parasitics (one corner a session)
PATHS_LAYOUT  ?= $(BUILD)/final/$(DESIGN).def
PATHS_VIEWS   ?= $(BUILD)/views
PATHS_SDC     ?= constraints/$(DESIGN).func.sdc
PATHS_PORT    ?= s_tuple_tvalid
PATHS_CORNERS := SS FF
PATHS_FOLDER  ?= $(BUILD)/reports/port_paths
PATHS_LINES   := 'port' 'worst setup' 'worst hold' 'hold buffers on the net' 'done'

.PHONY: report-port-paths
report-port-paths: $(STACK)/stamp
	@rm -rf $(PATHS_FOLDER) && mkdir -p $(PATHS_FOLDER)
	@test -f "$(PATHS_LAYOUT)" || { echo "report-port-paths: no layout $(PATHS_LAYOUT)"; exit 1; }
	@status=0; sessions=""; \
	for corner in $(PATHS_CORNERS); do \
	    spef=$(PATHS_VIEWS)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).spef; \
	    test -f $$spef || { echo "report-port-paths: no parasitics $$spef"; exit 1; }; \
	    PATHS_DEF=$(PATHS_LAYOUT) PATHS_SPEF=$$spef PATHS_SDC=$(PATHS_SDC) PATHS_CORNER=$$corner PATHS_PORT=$(PATHS_PORT) \
	        openroad -threads $(REPORT_THREADS) -no_splash -exit scripts/report_port_paths.tcl \
	        > $(PATHS_FOLDER)/$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in $(PATHS_CORNERS); do \
	    log=$(PATHS_FOLDER)/$$corner.log; \
	    grep -E '^(FAIL|Error|report_port_paths:)' $$log || tail -5 $$log; \
	    for line in $(PATHS_LINES); do \
	        grep -Eq "^report_port_paths: $$corner $$line" $$log || { echo "report-port-paths: no line '$$line' for $$corner"; status=1; }; \
	    done; \
	done; \
	exit $$status
