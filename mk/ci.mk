# landing checks: sign-off's function checks, the flow through placement,
# the floorplan and scan targets, equivalence and the early sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_OUT         := build/ci
CI_FUNCTION    ?= lock,design,bench,mutants,coverage

GRADE_CONFIG   := signoff/$(DESIGN)_1200.toml
GRADE_BUILD    := build/$(DESIGN)_1200
GRADE_MAKE     := $(MAKE) --no-print-directory GRADE=1200
GRADE_CHECKS   := EQUIV_LAYOUT=$(GRADE_BUILD)/final/$(DESIGN).def FLOORPLAN_LAYOUT=$(GRADE_BUILD)/final/$(DESIGN).def \
                  XPROP_NETLIST=$(GRADE_BUILD)/final/$(DESIGN).def XPROP_DESIGN=designs/$(DESIGN)_1200.json CHECK_SPARES=1

.PHONY: ci-function ci-eco-function ci-early ci-flow ci-grade-function ci-grade-flow ci-grade-early ci-change-function \
        ci-compact-function check-placed check-placed-fails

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

ci-function: bench-source
	$(call signoff_gate,--only $(CI_FUNCTION) --out $(CI_OUT)/function,$(CI_OUT)/function.log)

ci-flow: place check check-fails check-placed check-placed-fails equiv check-lef-compare-fails \
         spares-checks-fails report-mask-changes-fails compact-checks-fails router-drc-fails router-drc-windows-fails \
         report-grid-drop-fails mutant-draws-fails

ci-early: place
	$(call signoff_gate,--early $(BUILD)/place/$(DESIGN).def,$(CI_OUT)/early.log)

# the same function checks on the patched copy of the status copy change
ci-eco-function: eco-source
	$(call signoff_gate_config,signoff/$(DESIGN)_eco.toml,--only $(CI_FUNCTION) --out $(CI_OUT)/eco_function,$(CI_OUT)/eco_function.log)

# the 1.2 GHz grade: its function checks, its flow through placement with the floorplan and scan
# check, the macro and supply check and equivalence of the placed netlist, and its early sign-off;
# its floorplan takes the pins of the released floorplan, which ci-flow builds
ci-grade-function: eco-source
	$(call signoff_gate_config,$(GRADE_CONFIG),--only $(CI_FUNCTION) --out $(CI_OUT)/grade_function,$(CI_OUT)/grade_function.log)

ci-grade-flow: floorplan eco-source
	$(GRADE_MAKE) place check check-placed equiv CHECK_SPARES=1

# the metal-only change of release 2.1: its function checks on its patched copy, and the
# hand-made mutants of the saturation term, which sign-off's draws do not reach
ci-change-function: change-source
	$(call signoff_gate_config,signoff/$(DESIGN)_1200_eco.toml,--only $(CI_FUNCTION) --out $(CI_OUT)/change_function,$(CI_OUT)/change_function.log)
	$(MAKE) --no-print-directory change-mutants

# the compact derivative: its function checks on its own patched copy, and the testbench's listed
# misses, which must still fail as listed
ci-compact-function: compact-source
	$(call signoff_gate_config,signoff/$(DESIGN)_compact.toml,--only $(CI_FUNCTION) --out $(CI_OUT)/compact_function,$(CI_OUT)/compact_function.log)
	$(MAKE) --no-print-directory bench-misses

ci-grade-early: ci-grade-flow
	$(call signoff_gate_config,$(GRADE_CONFIG),--early $(GRADE_BUILD)/place/$(DESIGN).def --out $(CI_OUT)/grade_early,$(CI_OUT)/grade_early.log)

CI_STEPS := ci-function ci-eco-function ci-flow ci-early ci-grade-function ci-grade-flow ci-grade-early ci-change-function \
            ci-compact-function

ci: $(CI_STEPS)
	@echo "ci: every step ran and passed: $^"

# the whole sign-off of release 3.0: release 1.0's layout rebuilt and run in its configuration,
# the status copy change applied to it and run in its own (release 1.1), the 1.2 GHz grade's base
# built with its spares from synthesis to GDS and run in its own, the metal-only change made on
# that base and run in its own once the base's run has ended, and the compact derivative built
# from synthesis to GDS once release 1.1's layout exists and run in its own once the change's run
# has ended, so that no more than three runs overlap. Then the project's own checks and the
# hand-off views on the layouts of release 1.1, the base, the change and the derivative, the
# abstracts compared with release 1.1's, the masks that the change makes again, the router's check
# over the whole die of each shipped layout, the reports of the base and the derivative, and the
# worst tuple port paths of the three shipped layouts with the hold buffers on their nets.
# The patched sources are written once, ahead of the parallel parts, since all of them read them.
ECO_CONFIG      := signoff/$(DESIGN)_eco.toml
CHANGE_CONFIG   := signoff/$(DESIGN)_1200_eco.toml
COMPACT_CONFIG  := signoff/$(DESIGN)_compact.toml
COMPACT_MAKE    := $(MAKE) --no-print-directory GRADE=compact
COMPACT_BUILD   := build/$(DESIGN)_compact
COMPACT_CHECKS  := EQUIV_LAYOUT=$(COMPACT_BUILD)/final/$(DESIGN).def FLOORPLAN_LAYOUT=$(COMPACT_BUILD)/final/$(DESIGN).def \
                   XPROP_NETLIST=$(COMPACT_BUILD)/final/$(DESIGN).def XPROP_DESIGN=designs/$(DESIGN)_compact.json CHECK_SPARES=1
SIGNOFF_RUNS    := full eco grade change compact
SIGNOFF_CHECKS  := eco_checks grade_checks change_checks compact_checks
# free disk that a whole run needs, in GB, with room for the sign-off folders
SIGNOFF_DISK_GB := 60

.PHONY: signoff signoff-disk

signoff-disk:
	@mkdir -p build
	@free=$$(df -Pk build/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	    echo "signoff: $$free GB free for the build"; \
	    test "$$free" -ge $(SIGNOFF_DISK_GB) || { echo "signoff: a whole run needs $(SIGNOFF_DISK_GB) GB free"; exit 1; }

signoff: signoff-disk
	@$(MAKE) --no-print-directory final
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory eco-source change-source compact-source bench-source
	@($(GRADE_MAKE) final change-synth > build/signoff/grade_flow.log 2>&1 && \
	  $(GRADE_MAKE) eco-drop-count change-gds > build/signoff/change_flow.log 2>&1; echo $$? > build/signoff/grade_flow.status) & grade=$$!; \
	    $(MAKE) --no-print-directory eco-synth eco-gds || { wait; exit 1; }; \
	    ($(COMPACT_MAKE) final > build/signoff/compact_flow.log 2>&1; echo $$? > build/signoff/compact_flow.status) & compact=$$!; \
	    (signoff run $(SIGNOFF_CONFIG) > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status) & \
	    (signoff run $(ECO_CONFIG) > build/signoff/eco.log 2>&1; echo $$? > build/signoff/eco.status) & \
	    wait $$grade; grep -E '^(final|route|groute|repaired|eco|eco_splice|eco_drc):' build/signoff/grade_flow.log \
	        build/signoff/change_flow.log; \
	    if [ "$$(cat build/signoff/grade_flow.status)" = 0 ]; then \
	        signoff run $(GRADE_CONFIG) > build/signoff/grade.log 2>&1; echo $$? > build/signoff/grade.status; \
	        signoff run $(CHANGE_CONFIG) > build/signoff/change.log 2>&1; echo $$? > build/signoff/change.status; \
	    else tail -20 build/signoff/grade_flow.log build/signoff/change_flow.log; \
	        echo 1 > build/signoff/grade.status; echo 1 > build/signoff/change.status; fi; \
	    wait $$compact; grep -E '^(final|route|groute|repaired|eco|pins|spares):' build/signoff/compact_flow.log; \
	    if [ "$$(cat build/signoff/compact_flow.status)" = 0 ]; then \
	        (signoff run $(COMPACT_CONFIG) > build/signoff/compact.log 2>&1; echo $$? > build/signoff/compact.status) & \
	    else tail -20 build/signoff/compact_flow.log; echo 1 > build/signoff/compact.status; fi; \
	    ($(MAKE) --no-print-directory eco-checks > build/signoff/eco_checks.log 2>&1; echo $$? > build/signoff/eco_checks.status) & \
	    ($(GRADE_MAKE) checks $(GRADE_CHECKS) > build/signoff/grade_checks.log 2>&1; echo $$? > build/signoff/grade_checks.status) & \
	    ($(GRADE_MAKE) change-checks > build/signoff/change_checks.log 2>&1; echo $$? > build/signoff/change_checks.status) & \
	    ($(COMPACT_MAKE) checks $(COMPACT_CHECKS) > build/signoff/compact_checks.log 2>&1; echo $$? > build/signoff/compact_checks.status) & \
	    wait
	@status=0; for run in $(SIGNOFF_RUNS); do \
	    echo "signoff: $$run"; grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF|figures|        fail)' build/signoff/$$run.log; \
	    test "$$(cat build/signoff/$$run.status)" = 0 || status=1; \
	    grep -q '^SIGNOFF PASS' build/signoff/$$run.log || status=1; \
	done; \
	for run in $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$run"; cat build/signoff/$$run.log; test "$$(cat build/signoff/$$run.status)" = 0 || status=1; \
	done; \
	$(GRADE_MAKE) change-masks change-drc-fails || status=1; \
	$(COMPACT_MAKE) compact-util-fails || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(GRADE_MAKE) views || status=1; \
	$(GRADE_MAKE) change-views || status=1; \
	$(COMPACT_MAKE) views || status=1; \
	$(MAKE) --no-print-directory check-lef-compare LEF_REFERENCE=$(ECO)/views/$(DESIGN).lef \
	    LEF_CANDIDATE=$(GRADE_BUILD)/views/$(DESIGN).lef LEF_COMPARE_FOLDER=build/signoff/lef_1_1_1200 || status=1; \
	$(MAKE) --no-print-directory check-lef-compare-order LEF_REFERENCE=$(ECO)/views/$(DESIGN).lef \
	    LEF_CANDIDATE=$(COMPACT_BUILD)/views/$(DESIGN).lef LEF_COMPARE_FOLDER=build/signoff/lef_1_1_compact || status=1; \
	$(MAKE) --no-print-directory eco-views-readback || status=1; \
	$(GRADE_MAKE) views-readback || status=1; \
	$(GRADE_MAKE) change-views-readback || status=1; \
	$(COMPACT_MAKE) views-readback || status=1; \
	$(GRADE_MAKE) report-port-margins report-slvt scan-enable-report || status=1; \
	$(COMPACT_MAKE) report-port-margins report-slvt scan-enable-report report-grid-drop report-port-paths || status=1; \
	$(MAKE) --no-print-directory report-port-margins MARGIN_LAYOUT=$(ECO)/layout/$(DESIGN).def \
	    MARGIN_SPEF=$(ECO)/layout/$(DESIGN).spef MARGIN_FOLDER=$(ECO)/reports/port_margins || status=1; \
	$(MAKE) --no-print-directory report-port-paths PATHS_LAYOUT=$(ECO)/layout/$(DESIGN).def PATHS_VIEWS=$(ECO)/views \
	    PATHS_FOLDER=$(ECO)/reports/port_paths || status=1; \
	$(GRADE_MAKE) report-port-paths PATHS_LAYOUT=$(CHANGE_LAYOUT).def PATHS_VIEWS=$(CHANGE)/views \
	    PATHS_FOLDER=$(CHANGE)/reports/port_paths PATHS_PORT='s_tuple_tdata[20]' || status=1; \
	$(MAKE) --no-print-directory router-drc-shipped || status=1; \
	exit $$status
