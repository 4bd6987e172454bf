# the router's design rule check of a final DEF over the whole die, counted by rule and layer
# ROUTER_DRC_EXPECTED names a count of markers that is known and accepted; any other count fails.
# ROUTER_DRC_GCELL, a global routing cell size in database units, moves the checker's windows.
ROUTER_DRC_DEF      ?= $(BUILD)/final/$(DESIGN).def
ROUTER_DRC_FOLDER   ?= $(BUILD)/checks/router_drc
ROUTER_DRC_EXPECTED ?= 0
ROUTER_DRC_GCELL    ?=
ROUTER_DRC_CASES    := tests/cases/router_drc
# the session that runs the check: OpenROAD by default, or the router's own (PNR_RUN)
ROUTER_DRC_RUN      ?= openroad -no_splash -exit

.PHONY: router-drc router-drc-fails

router-drc: $(STACK)/stamp
	@test -f $(ROUTER_DRC_DEF) || { echo "router_drc: no layout $(ROUTER_DRC_DEF)"; exit 1; }
	@mkdir -p $(ROUTER_DRC_FOLDER)
	@ROUTER_DRC_DEF=$(ROUTER_DRC_DEF) ROUTER_DRC_REPORT=$(ROUTER_DRC_FOLDER)/drc.rpt ROUTER_DRC_EXPECTED=$(ROUTER_DRC_EXPECTED) \
	    ROUTER_DRC_GCELL=$(ROUTER_DRC_GCELL) $(ROUTER_DRC_RUN) scripts/check_router_drc.tcl > $(ROUTER_DRC_FOLDER)/check.log 2>&1; \
	    status=$$?; grep -E '^(router_drc|Error)' $(ROUTER_DRC_FOLDER)/check.log; \
	    grep -q '^router_drc: total ' $(ROUTER_DRC_FOLDER)/check.log || { tail -5 $(ROUTER_DRC_FOLDER)/check.log; exit 1; }; \
	    exit $$status

# The check must refuse a layout with a spacing fault between two wires, and a report with a line
# that it cannot read.
router-drc-fails: $(STACK)/stamp
	@mkdir -p $(ROUTER_DRC_FOLDER)
	@if ROUTER_DRC_DEF=$(ROUTER_DRC_CASES)/spacing.def ROUTER_DRC_REPORT=$(ROUTER_DRC_FOLDER)/case_spacing.rpt \
	    openroad -no_splash -exit scripts/check_router_drc.tcl > $(ROUTER_DRC_FOLDER)/case_spacing.log 2>&1; then \
	    echo "router_drc passed $(ROUTER_DRC_CASES)/spacing.def"; exit 1; fi
	@grep -q '^router_drc: Metal Spacing  *M2  *[1-9]' $(ROUTER_DRC_FOLDER)/case_spacing.log || \
	    { tail -5 $(ROUTER_DRC_FOLDER)/case_spacing.log; exit 1; }
	@if ROUTER_DRC_DEF=$(ROUTER_DRC_CASES)/spacing.def ROUTER_DRC_REPORT=$(ROUTER_DRC_FOLDER)/case_spacing_router.rpt \
	    $(PNR_RUN) scripts/check_router_drc.tcl > $(ROUTER_DRC_FOLDER)/case_spacing_router.log 2>&1; then \
	    echo "router_drc passed $(ROUTER_DRC_CASES)/spacing.def in the router's session"; exit 1; fi
	@grep -q '^router_drc: Metal Spacing  *M2  *[1-9]' $(ROUTER_DRC_FOLDER)/case_spacing_router.log || \
	    { tail -5 $(ROUTER_DRC_FOLDER)/case_spacing_router.log; exit 1; }
	@if ROUTER_DRC_RECOUNT=1 ROUTER_DRC_REPORT=$(ROUTER_DRC_CASES)/corrupt.rpt \
	    openroad -no_splash -exit scripts/check_router_drc.tcl > $(ROUTER_DRC_FOLDER)/case_corrupt.log 2>&1; then \
	    echo "router_drc passed $(ROUTER_DRC_CASES)/corrupt.rpt"; exit 1; fi
	@grep -q 'line not understood' $(ROUTER_DRC_FOLDER)/case_corrupt.log || { tail -5 $(ROUTER_DRC_FOLDER)/case_corrupt.log; exit 1; }
	@echo "router_drc refuses $(ROUTER_DRC_CASES): $$(grep '^router_drc: total' $(ROUTER_DRC_FOLDER)/case_spacing.log | cut -d' ' -f3) markers in spacing.def, and the corrupt line of corrupt.rpt"

# A real fault stays where it is when the checker's windows move, so a layout passes when no marker
# is reported at all three global routing cell sizes: the router's own (570 nm), 500 and 600 nm.
ROUTER_DRC_SIZES := 0 500 600

.PHONY: router-drc-windows router-drc-windows-fails router-drc-shipped

router-drc-windows: $(STACK)/stamp
	@test -f $(ROUTER_DRC_DEF) || { echo "router_drc: no layout $(ROUTER_DRC_DEF)"; exit 1; }
	@status=0; sessions=""; for size in $(ROUTER_DRC_SIZES); do \
	    $(CHECK_MAKE) router-drc ROUTER_DRC_DEF=$(ROUTER_DRC_DEF) ROUTER_DRC_FOLDER=$(ROUTER_DRC_FOLDER)/gcell_$$size \
	        ROUTER_DRC_GCELL=$$size ROUTER_DRC_EXPECTED=any > $(ROUTER_DRC_FOLDER).gcell_$$size.log 2>&1 & sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for size in $(ROUTER_DRC_SIZES); do echo "router_drc: gcell $$size"; cat $(ROUTER_DRC_FOLDER).gcell_$$size.log; done; \
	test $$status = 0 || exit 1; \
	$(PYTHON_EXE) scripts/compare_router_drc.py $(foreach size,$(ROUTER_DRC_SIZES),$(ROUTER_DRC_FOLDER)/gcell_$(size)/drc.rpt)

# the comparison must refuse a marker that every run reports
router-drc-windows-fails:
	@mkdir -p $(CHECKS)
	@if $(PYTHON_EXE) scripts/compare_router_drc.py $(ROUTER_DRC_CASES)/marker.rpt $(ROUTER_DRC_CASES)/marker.rpt \
	    > $(CHECKS)/router_drc_windows_case.log 2>&1; then \
	    echo "compare_router_drc passed one marker in every run"; exit 1; fi
	@grep -q '^FAIL Metal Spacing on M2 at ' $(CHECKS)/router_drc_windows_case.log || { cat $(CHECKS)/router_drc_windows_case.log; exit 1; }
	@if $(PYTHON_EXE) scripts/compare_router_drc.py $(ROUTER_DRC_CASES)/corrupt.rpt $(ROUTER_DRC_CASES)/marker.rpt \
	    > $(CHECKS)/router_drc_windows_corrupt.log 2>&1; then \
	    echo "compare_router_drc passed an unreadable report"; exit 1; fi
	@grep -q 'not understood' $(CHECKS)/router_drc_windows_corrupt.log || { cat $(CHECKS)/router_drc_windows_corrupt.log; exit 1; }
	@echo "compare_router_drc refuses $(ROUTER_DRC_CASES)/marker.rpt in every run and corrupt.rpt"

# the three shipped layouts: 1.066 GHz, the 1.2 GHz grade and the compact derivative
ROUTER_DRC_SHIPPED := $(DESIGN)_1066/final $(DESIGN)_1200/final $(DESIGN)_compact/final

# Each must give no marker in the router's own session, which checks the die as one window, and
# none that OpenROAD's reports at every cell size.
router-drc-shipped:
	@status=0; for layout in $(ROUTER_DRC_SHIPPED); do \
	    folder=build/router_drc/$$(echo $$layout | tr / _); echo "router_drc: $$layout"; \
	    $(CHECK_MAKE) router-drc ROUTER_DRC_DEF=build/$$layout/$(DESIGN).def ROUTER_DRC_FOLDER=$$folder/router \
	        ROUTER_DRC_RUN="$(PNR_RUN)" ROUTER_DRC_EXPECTED=0 || status=1; \
	    $(CHECK_MAKE) router-drc-windows ROUTER_DRC_DEF=build/$$layout/$(DESIGN).def ROUTER_DRC_FOLDER=$$folder || status=1; \
	done; exit $$status
