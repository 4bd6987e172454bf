# comparisons of release 1.1 with the 1.2 GHz grade: clock trees and hand-off Liberty views
ANALYSIS         ?= build/analysis
ANALYSIS_THREADS := 4
analysis_space := $() $()

# The grade's constraint figures, read from its settings, are given to the grade's sessions alone;
# the base sessions drop them, since make GRADE=1200 exports them to every command.
GRADE_FIGURE_NAMES     := CORE_PERIOD_PS TUPLE_BUDGET_PS MATCH_BUDGET_PS CROSSING_BOUND_PS CLOCK_PATH_SLEW_PS
ANALYSIS_GRADE_FIGURES ?= $(shell sed -n -E 's/^export +($(subst $(analysis_space),|,$(GRADE_FIGURE_NAMES))) *= *([0-9.]+) *$$/\1=\2/p' \
                              flow/grade_1200.mk)
without_grade_figures = env $(foreach name,$(GRADE_FIGURE_NAMES),-u $(name))

# layouts, as the path of their DEF and SPEF without the suffix
ANALYSIS_BASE_LAYOUT  ?= build/$(DESIGN)_eco/layout/$(DESIGN)
ANALYSIS_GRADE_LAYOUT ?= $(ANALYSIS)/grade20/$(DESIGN)

# clock trees of both layouts, one session each, side by side
CLOCK_COMPARE_SDC    ?= constraints/$(DESIGN).func.sdc
CLOCK_COMPARE_FOLDER ?= $(ANALYSIS)/clock_compare
CLOCK_COMPARE_LINES  := 'clk [0-9]+ sinks, levels' 'clk buffers' 'clk wire [0-9.]+ um' 'clk SS insertion' 'clk TT insertion' \
                        'clk FF insertion' 'clk SS latest sink' 'pclk SS insertion' \
                        'SS register to register' 'done'
clock_compare_run = COMPARE_DEF=$(2).def COMPARE_SPEF=$(2).spef COMPARE_SDC=$(CLOCK_COMPARE_SDC) COMPARE_LABEL=$(1) \
                    COMPARE_SINKS=$(CLOCK_COMPARE_FOLDER)/$(1)_sinks.tsv \
                    openroad -threads $(ANALYSIS_THREADS) -no_splash -exit scripts/report_clock_compare.tcl \
                    > $(CLOCK_COMPARE_FOLDER)/$(1).log 2>&1

.PHONY: report-clock-compare report-clock-compare-fails compare-liberty compare-liberty-fails analysis-views-base analysis-views-grade
report-clock-compare: $(STACK)/stamp
	@test $(words $(ANALYSIS_GRADE_FIGURES)) = $(words $(GRADE_FIGURE_NAMES)) || \
	    { echo "report-clock-compare: the grade's figures read '$(ANALYSIS_GRADE_FIGURES)'"; exit 1; }
	@rm -rf $(CLOCK_COMPARE_FOLDER) && mkdir -p $(CLOCK_COMPARE_FOLDER)
	@for file in $(ANALYSIS_BASE_LAYOUT).def $(ANALYSIS_BASE_LAYOUT).spef $(ANALYSIS_GRADE_LAYOUT).def \
	    $(ANALYSIS_GRADE_LAYOUT).spef; do \
	    test -f $$file || { echo "report-clock-compare: no $$file"; exit 1; }; \
	done
	@status=0; \
	$(without_grade_figures) $(call clock_compare_run,base,$(ANALYSIS_BASE_LAYOUT)) & base=$$!; \
	$(without_grade_figures) $(ANALYSIS_GRADE_FIGURES) $(call clock_compare_run,grade,$(ANALYSIS_GRADE_LAYOUT)) & grade=$$!; \
	wait $$base || status=1; wait $$grade || status=1; \
	for label in base grade; do \
	    log=$(CLOCK_COMPARE_FOLDER)/$$label.log; \
	    grep -E '^(FAIL|Error|report_clock_compare:)' $$log || tail -5 $$log; \
	    for line in $(CLOCK_COMPARE_LINES); do \
	        grep -Eq "^report_clock_compare: $$label $$line" $$log || \
	            { echo "report-clock-compare: no line '$$line' for $$label"; status=1; }; \
	    done; \
	done; \
	exit $$status

# the report must refuse a tree that is not routed: the clock tree check's placed case
CLOCK_COMPARE_CASE := $(ANALYSIS)/clock_compare_case

report-clock-compare-fails: $(STACK)/stamp
	@rm -rf $(CLOCK_COMPARE_CASE) && mkdir -p $(CLOCK_COMPARE_CASE)
	@if COMPARE_DEF=tests/cases/check_clock_tree/placed.def COMPARE_SPEF=$(ANALYSIS_BASE_LAYOUT).spef \
	    COMPARE_SDC=tests/cases/check_clock_tree/hj_case.func.sdc COMPARE_LABEL=case \
	    openroad -threads $(ANALYSIS_THREADS) -no_splash -exit scripts/report_clock_compare.tcl \
	    > $(CLOCK_COMPARE_CASE)/case.log 2>&1; then \
	    echo "report_clock_compare passed tests/cases/check_clock_tree"; exit 1; \
	fi
	@grep -q '^FAIL .* no routed wire' $(CLOCK_COMPARE_CASE)/case.log || (tail -5 $(CLOCK_COMPARE_CASE)/case.log; exit 1)
	@echo "report_clock_compare refuses tests/cases/check_clock_tree: $$(grep -m1 '^FAIL' $(CLOCK_COMPARE_CASE)/case.log)"

# hand-off views for the Liberty comparison, written beside the analysis, not into the releases' folders
ANALYSIS_BASE_VIEWS  ?= $(ANALYSIS)/views11
ANALYSIS_GRADE_VIEWS ?= $(ANALYSIS)/views20

analysis-views-base:
	$(without_grade_figures) $(MAKE) --no-print-directory views GRADE= THREADS=$(ANALYSIS_THREADS) \
	    VIEWS=$(ANALYSIS_BASE_VIEWS) VIEWS_WORK=$(ANALYSIS_BASE_VIEWS)-work VIEWS_FINAL=$(ANALYSIS_BASE_LAYOUT) \
	    VIEWS_STAGE_INPUTS=$(dir $(ANALYSIS_BASE_LAYOUT))inputs.sha256

analysis-views-grade:
	$(MAKE) --no-print-directory views GRADE=1200 THREADS=$(ANALYSIS_THREADS) \
	    VIEWS=$(ANALYSIS_GRADE_VIEWS) VIEWS_WORK=$(ANALYSIS_GRADE_VIEWS)-work VIEWS_FINAL=$(ANALYSIS_GRADE_LAYOUT) \
	    VIEWS_STAGE_INPUTS=$(dir $(ANALYSIS_GRADE_LAYOUT))inputs.sha256

# every port capacitance and arc of the grade's Liberty views against release 1.1's
LIBERTY_FOLDER ?= $(ANALYSIS)/liberty
LIBERTY_COMPARE = $(PYTHON_EXE) scripts/compare_liberty.py --design $(DESIGN) --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)"

compare-liberty:
	@rm -rf $(LIBERTY_FOLDER) && mkdir -p $(LIBERTY_FOLDER)
	@$(LIBERTY_COMPARE) --base $(ANALYSIS_BASE_VIEWS) --new $(ANALYSIS_GRADE_VIEWS) --out $(LIBERTY_FOLDER)/figures.tsv \
	    > $(LIBERTY_FOLDER)/summary.txt; status=$$?; cat $(LIBERTY_FOLDER)/summary.txt; exit $$status

# the comparison must refuse a missing view, an arc in one view only and a group it does not read
LIBERTY_CASES  := $(ANALYSIS)/liberty_cases
LIBERTY_SAMPLE := $(DESIGN)_ss_func.lib

compare-liberty-fails:
	@rm -rf $(LIBERTY_CASES) && mkdir -p $(LIBERTY_CASES)/base $(LIBERTY_CASES)/missing $(LIBERTY_CASES)/arc $(LIBERTY_CASES)/group
	@test -f $(ANALYSIS_BASE_VIEWS)/$(LIBERTY_SAMPLE) || { echo "compare-liberty-fails: no $(ANALYSIS_BASE_VIEWS)/$(LIBERTY_SAMPLE)"; exit 1; }
	@cp $(ANALYSIS_BASE_VIEWS)/$(LIBERTY_SAMPLE) $(LIBERTY_CASES)/base/
	@cp $(ANALYSIS_BASE_VIEWS)/$(LIBERTY_SAMPLE) $(LIBERTY_CASES)/arc/
	@sed -i '0,/timing_type : hold_rising;/s//timing_type : hold_falling;/' $(LIBERTY_CASES)/arc/$(LIBERTY_SAMPLE)
	@sed '0,/^\(\s*\)timing() {/s//\1internal_power() {\n\1}\n\1timing() {/' $(ANALYSIS_BASE_VIEWS)/$(LIBERTY_SAMPLE) \
	    > $(LIBERTY_CASES)/group/$(LIBERTY_SAMPLE)
	@status=0; \
	for case in missing:'no new view' arc:'arc .* only in the' group:'unparsed group internal_power'; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if $(LIBERTY_COMPARE) --corners ss --modes func --base $(LIBERTY_CASES)/base --new $(LIBERTY_CASES)/$$name \
	        --out $(LIBERTY_CASES)/$$name.tsv > $(LIBERTY_CASES)/$$name.txt 2>&1; then \
	        echo "compare_liberty passed the case $$name"; status=1; \
	    elif ! grep -q "^FAIL .*$$expected" $(LIBERTY_CASES)/$$name.txt; then \
	        echo "compare_liberty failed the case $$name for another reason"; tail -3 $(LIBERTY_CASES)/$$name.txt; status=1; \
	    else \
	        echo "compare_liberty refuses the case $$name: $$(grep -m1 '^FAIL' $(LIBERTY_CASES)/$$name.txt)"; \
	    fi; \
	done; \
	exit $$status
