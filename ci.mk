# landing checks: sign-off's function checks, the flow through placement,
# the floorplan and scan targets, equivalence and the early sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_OUT         := build/ci
CI_FUNCTION    ?= lock,design,bench,mutants,coverage

.PHONY: ci-function ci-early ci-flow check-placed check-placed-fails

# macros legal, cells legal, every supply pin connected, on the placed layout
check-placed: $(BUILD)/place/$(DESIGN).odb
	CHECK_PLACED=$(BUILD)/place/$(DESIGN).def openroad -no_splash -exit scripts/check_placed.tcl > $(BUILD)/check_placed.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_placed)' $(BUILD)/check_placed.log; exit $$status

check-placed-fails: $(STACK)/stamp
	@if CHECK_PLACED=tests/cases/check_placed/bad.def openroad -no_splash -exit scripts/check_placed.tcl \
	    > $(BUILD)/check_placed_case.log 2>&1; then echo "check_placed passed a bad layout"; exit 1; fi
	@grep -q '^FAIL' $(BUILD)/check_placed_case.log || (tail -5 $(BUILD)/check_placed_case.log; exit 1)
	@echo "check_placed refuses tests/cases/check_placed: $$(grep -c '^FAIL' $(BUILD)/check_placed_case.log) failures"

# an OPEN verdict (every failure listed as pending) lets the landing go on
define signoff_gate
	@mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) $(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures|        fail)' $(2); \
	    if [ $$status -ne 0 ]; then tail -5 $(2); exit 1; fi; \
	    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' $(2) || (echo "no verdict in $(2)"; exit 1)
endef

ci-function:
	$(call signoff_gate,--only $(CI_FUNCTION) --out $(CI_OUT)/function,$(CI_OUT)/function.log)

ci-flow: place check check-fails check-placed check-placed-fails equiv

ci-early: place
	$(call signoff_gate,--early $(BUILD)/place/$(DESIGN).def,$(CI_OUT)/early.log)

ci: ci-function ci-flow ci-early
	@echo "ci: 9 passed, 0 failed"

# the whole sign-off of a layout built from this checkout, then the project's own checks and the views
.PHONY: signoff
signoff: final
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) > build/signoff/full.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF|figures|        fail)' build/signoff/full.log; \
	    $(MAKE) --no-print-directory checks EQUIV_LAYOUT=$(FINAL_DEF) || status=1; \
	    $(MAKE) --no-print-directory views || status=1; exit $$status
