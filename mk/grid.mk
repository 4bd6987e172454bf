# static drop of the power grid on the placed layout, before routing, at sign-off's feed points
# and macro figures; a grade reads its own sign-off files (signoff/hj_slice_compact.* for compact)
GRID_DROP_NAME     = $(if $(GRADE),$(GRADE_NAME),$(DESIGN))
GRID_DROP_DB      ?= $(BUILD)/place/$(DESIGN).def
GRID_DROP_SOURCES ?= signoff/$(GRID_DROP_NAME).power.toml
GRID_DROP_LIMITS  ?= signoff/$(GRID_DROP_NAME).limits.toml
GRID_DROP_FOLDER  ?= $(BUILD)/grid_drop
GRID_DROP_THREADS := 4

# solver input at its defaults: 0.63 V, input activity 0.1, macros at Liberty plus the limits' figure
grid_drop_run = GRID_DROP_DB=$(1) GRID_DROP_SOURCES=$(2) GRID_DROP_LIMITS=$(GRID_DROP_LIMITS) GRID_DROP_FOLDER=$(3) \
                openroad -threads $(GRID_DROP_THREADS) -no_splash -exit scripts/report_grid_drop.tcl > $(3)/grid_drop.log 2>&1

.PHONY: report-grid-drop report-grid-drop-fails report-grid-tracks
report-grid-drop: $(STACK)/stamp
	@mkdir -p $(GRID_DROP_FOLDER)
	@$(call grid_drop_run,$(GRID_DROP_DB),$(GRID_DROP_SOURCES),$(GRID_DROP_FOLDER)); \
	    status=$$?; grep -E '^(grid_drop|FAIL|Error)' $(GRID_DROP_FOLDER)/grid_drop.log || tail -5 $(GRID_DROP_FOLDER)/grid_drop.log; \
	    exit $$status

# the grid's share of the M5 to M7 tracks on the same layout
report-grid-tracks: $(STACK)/stamp
	@mkdir -p $(GRID_DROP_FOLDER)
	@TRACKS_DEF=$(GRID_DROP_DB) openroad -no_splash -exit scripts/check_grid_tracks.tcl > $(GRID_DROP_FOLDER)/tracks.log 2>&1; \
	    status=$$?; sed -n '/^layer /,$$p' $(GRID_DROP_FOLDER)/tracks.log | grep . || tail -5 $(GRID_DROP_FOLDER)/tracks.log; \
	    exit $$status

# a feed point without its y coordinate must stop the report before the layout is read
GRID_DROP_CASE := $(GRID_DROP_FOLDER)/case

report-grid-drop-fails: $(STACK)/stamp
	@mkdir -p $(GRID_DROP_CASE)
	@if $(call grid_drop_run,$(GRID_DROP_DB),tests/cases/report_grid_drop/sources.toml,$(GRID_DROP_CASE)); then \
	    echo "report_grid_drop passed tests/cases/report_grid_drop"; exit 1; \
	fi
	@grep -q '^FAIL report_grid_drop: unparsed source line 11 ' $(GRID_DROP_CASE)/grid_drop.log || \
	    (tail -5 $(GRID_DROP_CASE)/grid_drop.log; exit 1)
	@echo "report_grid_drop refuses tests/cases/report_grid_drop: $$(grep '^FAIL' $(GRID_DROP_CASE)/grid_drop.log)"
