# landing checks: sign-off's function checks, the flow through placement,
# the floorplan and scan targets, equivalence and the early sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_OUT         := build/ci
CI_FUNCTION    ?= lock,design,bench,mutants,coverage

.PHONY: ci-function ci-eco-function ci-early ci-flow check-placed check-placed-fails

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
signoff_gate = $(call signoff_gate_config,$(SIGNOFF_CONFIG),$(1),$(2))

define signoff_gate_config
	@mkdir -p $(CI_OUT)
	signoff run $(1) $(2) > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures|        fail)' $(3); \
	    if [ $$status -ne 0 ]; then tail -5 $(3); exit 1; fi; \
	    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' $(3) || (echo "no verdict in $(3)"; exit 1)
endef

ci-function:
	$(call signoff_gate,--only $(CI_FUNCTION) --out $(CI_OUT)/function,$(CI_OUT)/function.log)

ci-flow: place check check-fails check-placed check-placed-fails equiv

ci-early: place
	$(call signoff_gate,--early $(BUILD)/place/$(DESIGN).def,$(CI_OUT)/early.log)

# the same function checks on the patched copy of the status copy change
ci-eco-function: eco-source
	$(call signoff_gate_config,signoff/$(DESIGN)_eco.toml,--only $(CI_FUNCTION) --out $(CI_OUT)/eco_function,$(CI_OUT)/eco_function.log)

ci: ci-function ci-eco-function ci-flow ci-early
	@echo "ci: 10 passed, 0 failed"

# the whole sign-off: release 1.0's layout rebuilt and run in its configuration, and beside it the
# status copy change applied to that layout, run in its own; then the project's own checks and the
# hand-off views on the changed layout
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: signoff
signoff: final
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory eco-synth eco-gds
	@(signoff run $(SIGNOFF_CONFIG) > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status) & \
	    signoff run $(ECO_CONFIG) > build/signoff/eco.log 2>&1; echo $$? > build/signoff/eco.status; wait
	@status=0; for run in full eco; do \
	    echo "signoff: $$run"; grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF|figures|        fail)' build/signoff/$$run.log; \
	    test "$$(cat build/signoff/$$run.status)" = 0 || status=1; \
	    grep -q '^SIGNOFF PASS' build/signoff/$$run.log || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; exit $$status
