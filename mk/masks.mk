# shapes added and removed on each mask between two GDS of the block, and the masks to remake
MASKS_FOLDER      ?= build/masks
MASKS_BASE_GDS    ?= $(RELEASE)/final/$(DESIGN).gds
MASKS_CHANGED_GDS ?= build/$(DESIGN)_eco/layout/$(DESIGN).gds
MASKS_OUT         ?= $(MASKS_FOLDER)/mask_changes.tsv
MASKS_HELD        ?=
MASKS_LOG          = $(basename $(MASKS_OUT)).log

.PHONY: report-mask-changes report-mask-changes-fails

report-mask-changes:
	@mkdir -p $(dir $(MASKS_OUT))
	@$(PYTHON_EXE) scripts/report_mask_changes.py --base $(MASKS_BASE_GDS) --changed $(MASKS_CHANGED_GDS) \
	    --lyt $(PLATFORM)/KLayout/asap7.lyt --out $(MASKS_OUT) $(if $(strip $(MASKS_HELD)),--held $(MASKS_HELD)) \
	    > $(MASKS_LOG) 2>&1; \
	    status=$$?; grep -E '^(report_mask_changes:|FAIL )' $(MASKS_LOG) || tail -5 $(MASKS_LOG); exit $$status

# one M5 wire of the case moved by 0.144 um, with M5 held
report-mask-changes-fails:
	@if $(CHECK_MAKE) report-mask-changes MASKS_BASE_GDS=tests/cases/report_mask_changes/base.gds \
	    MASKS_CHANGED_GDS=tests/cases/report_mask_changes/changed.gds MASKS_HELD=M5 \
	    MASKS_OUT=$(MASKS_FOLDER)/case/mask_changes.tsv; then \
	    echo "report-mask-changes passed tests/cases/report_mask_changes"; exit 1; \
	fi
	@grep -q '^report_mask_changes: M5 added 1 removed 1 ' $(MASKS_FOLDER)/case/mask_changes.log && \
	    grep -q '^FAIL held layer M5 changed$$' $(MASKS_FOLDER)/case/mask_changes.log && \
	    grep -q '^report_mask_changes: masks to remake: M5$$' $(MASKS_FOLDER)/case/mask_changes.log || \
	    (echo "report-mask-changes did not find the moved M5 wire alone"; exit 1)
	@echo "report-mask-changes refuses tests/cases/report_mask_changes"
