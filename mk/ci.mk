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

.PHONY: ci-function ci-eco-function ci-early ci-flow ci-grade-function ci-grade-flow ci-grade-early ci-1066-function \
        ci-1066-flow ci-1066-early ci-compact-function check-placed check-placed-fails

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
ci-grade-function: shipped-source
	$(call signoff_gate_config,$(GRADE_CONFIG),--only $(CI_FUNCTION) --out $(CI_OUT)/grade_function,$(CI_OUT)/grade_function.log)

ci-grade-flow: floorplan shipped-source
	$(GRADE_MAKE) place check check-placed equiv CHECK_SPARES=1

ci-grade-early: ci-grade-flow
	$(call signoff_gate_config,$(GRADE_CONFIG),--early $(GRADE_BUILD)/place/$(DESIGN).def --out $(CI_OUT)/grade_early,$(CI_OUT)/grade_early.log)

# the 1.066 GHz layout: the same as the grade, and the hand-made mutants of the saturation term,
# which sign-off's draws do not reach
ci-1066-function: shipped-source
	$(call signoff_gate_config,$(G1066_CONFIG),--only $(CI_FUNCTION) --out $(CI_OUT)/g1066_function,$(CI_OUT)/g1066_function.log)
	$(MAKE) --no-print-directory change-mutants

ci-1066-flow: floorplan shipped-source
	$(G1066_MAKE) place check check-placed equiv CHECK_SPARES=1

ci-1066-early: ci-1066-flow
	$(call signoff_gate_config,$(G1066_CONFIG),--early $(G1066_BUILD)/place/$(DESIGN).def --out $(CI_OUT)/g1066_early,$(CI_OUT)/g1066_early.log)

# the compact derivative: its function checks, and the testbench's listed misses, which must still
# fail as listed
ci-compact-function: shipped-source
	$(call signoff_gate_config,$(COMPACT_CONFIG),--only $(CI_FUNCTION) --out $(CI_OUT)/compact_function,$(CI_OUT)/compact_function.log)
	$(MAKE) --no-print-directory bench-misses

CI_STEPS := ci-function ci-eco-function ci-flow ci-early ci-grade-function ci-grade-flow ci-grade-early ci-1066-function \
            ci-1066-flow ci-1066-early ci-compact-function

ci: $(CI_STEPS)
	@echo "ci: every step ran and passed: $^"

# the whole sign-off of release 4.0: release 1.0's layout rebuilt and run in its configuration, the
# status copy change applied to it and run in its own (release 1.1, whose layout gives the shipped
# layouts their pins), and the three shipped layouts built from synthesis to GDS from the shipped
# sources, each run in its own once its flow has ended: the 1.066 GHz layout and the 1.2 GHz grade,
# which start from release 1.0's floorplan, and the compact derivative, which starts once release
# 1.1's layout exists. Runs go in two chains (release 1.0, 1.1 and the 1.066 GHz layout; the grade
# and the derivative), so that no more than two overlap: with three and other work beside them the
# machine's 47 GB ran out. The first chain runs in a subshell, which cannot wait for the 1.066 GHz
# flow, its sibling, so it waits for the flow's status file, which the recipe removes first. Then the
# project's own checks and the hand-off views on release 1.1 and the shipped layouts, the abstracts
# compared with release 1.1's, the router's check over the whole die of each shipped layout, their
# reports, and the worst tuple port paths with the hold buffers on their nets.
# The patched sources are written once, ahead of the parallel parts, since all of them read them.
ECO_CONFIG      := signoff/$(DESIGN)_eco.toml
G1066_CONFIG    := signoff/$(DESIGN)_1066.toml
G1066_MAKE      := $(MAKE) --no-print-directory GRADE=1066
G1066_BUILD     := build/$(DESIGN)_1066
G1066_CHECKS    := EQUIV_LAYOUT=$(G1066_BUILD)/final/$(DESIGN).def FLOORPLAN_LAYOUT=$(G1066_BUILD)/final/$(DESIGN).def \
                   XPROP_NETLIST=$(G1066_BUILD)/final/$(DESIGN).def XPROP_DESIGN=designs/$(DESIGN)_1066.json CHECK_SPARES=1
COMPACT_CONFIG  := signoff/$(DESIGN)_compact.toml
COMPACT_MAKE    := $(MAKE) --no-print-directory GRADE=compact
COMPACT_BUILD   := build/$(DESIGN)_compact
COMPACT_CHECKS  := EQUIV_LAYOUT=$(COMPACT_BUILD)/final/$(DESIGN).def FLOORPLAN_LAYOUT=$(COMPACT_BUILD)/final/$(DESIGN).def \
                   XPROP_NETLIST=$(COMPACT_BUILD)/final/$(DESIGN).def XPROP_DESIGN=designs/$(DESIGN)_compact.json CHECK_SPARES=1
SIGNOFF_RUNS    := full eco g1066 grade compact
SIGNOFF_CHECKS  := eco_checks g1066_checks grade_checks compact_checks
# free disk that a whole run needs, in GB, with room for the sign-off folders
SIGNOFF_DISK_GB := 60

# $(call signoff_after_flow,RUN,CONFIG): the run's sign-off once its flow has passed
define signoff_after_flow
grep -E '^(final|route|groute|repaired|eco|pins|spares):' build/signoff/$(1)_flow.log; \
	    if [ "$$(cat build/signoff/$(1)_flow.status)" = 0 ]; then \
	        signoff run $(2) > build/signoff/$(1).log 2>&1; echo $$? > build/signoff/$(1).status; \
	    else tail -20 build/signoff/$(1)_flow.log; echo 1 > build/signoff/$(1).status; fi
endef

.PHONY: signoff signoff-disk

signoff-disk:
	@mkdir -p build
	@free=$$(df -Pk build/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	    echo "signoff: $$free GB free for the build"; \
	    test "$$free" -ge $(SIGNOFF_DISK_GB) || { echo "signoff: a whole run needs $(SIGNOFF_DISK_GB) GB free"; exit 1; }

signoff: signoff-disk
	@$(MAKE) --no-print-directory final
	@mkdir -p build/signoff
	@rm -f build/signoff/*.status
	$(MAKE) --no-print-directory eco-source shipped-source bench-source
	@($(GRADE_MAKE) final > build/signoff/grade_flow.log 2>&1; echo $$? > build/signoff/grade_flow.status) & grade=$$!; \
	    ($(G1066_MAKE) final > build/signoff/g1066_flow.log 2>&1; echo $$? > build/signoff/g1066_flow.status) & \
	    $(MAKE) --no-print-directory eco-synth eco-gds || { wait; exit 1; }; \
	    ($(COMPACT_MAKE) final > build/signoff/compact_flow.log 2>&1; echo $$? > build/signoff/compact_flow.status) & compact=$$!; \
	    (signoff run $(SIGNOFF_CONFIG) > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status; \
	     signoff run $(ECO_CONFIG) > build/signoff/eco.log 2>&1; echo $$? > build/signoff/eco.status; \
	     while [ ! -f build/signoff/g1066_flow.status ]; do sleep 10; done; \
	     $(call signoff_after_flow,g1066,$(G1066_CONFIG))) & \
	    wait $$grade; $(call signoff_after_flow,grade,$(GRADE_CONFIG)); \
	    wait $$compact; $(call signoff_after_flow,compact,$(COMPACT_CONFIG)); \
	    ($(MAKE) --no-print-directory eco-checks > build/signoff/eco_checks.log 2>&1; echo $$? > build/signoff/eco_checks.status) & \
	    ($(G1066_MAKE) checks $(G1066_CHECKS) > build/signoff/g1066_checks.log 2>&1; echo $$? > build/signoff/g1066_checks.status) & \
	    ($(GRADE_MAKE) checks $(GRADE_CHECKS) > build/signoff/grade_checks.log 2>&1; echo $$? > build/signoff/grade_checks.status) & \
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
	$(COMPACT_MAKE) compact-util-fails || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(G1066_MAKE) views || status=1; \
	$(GRADE_MAKE) views || status=1; \
	$(COMPACT_MAKE) views || status=1; \
	$(MAKE) --no-print-directory check-lef-compare LEF_REFERENCE=$(ECO)/views/$(DESIGN).lef \
	    LEF_CANDIDATE=$(G1066_BUILD)/views/$(DESIGN).lef LEF_COMPARE_FOLDER=build/signoff/lef_1_1_1066 || status=1; \
	$(MAKE) --no-print-directory check-lef-compare LEF_REFERENCE=$(ECO)/views/$(DESIGN).lef \
	    LEF_CANDIDATE=$(GRADE_BUILD)/views/$(DESIGN).lef LEF_COMPARE_FOLDER=build/signoff/lef_1_1_1200 || status=1; \
	$(MAKE) --no-print-directory check-lef-compare-order LEF_REFERENCE=$(ECO)/views/$(DESIGN).lef \
	    LEF_CANDIDATE=$(COMPACT_BUILD)/views/$(DESIGN).lef LEF_COMPARE_FOLDER=build/signoff/lef_1_1_compact || status=1; \
	$(MAKE) --no-print-directory eco-views-readback || status=1; \
	$(G1066_MAKE) views-readback || status=1; \
	$(GRADE_MAKE) views-readback || status=1; \
	$(COMPACT_MAKE) views-readback || status=1; \
	$(G1066_MAKE) report-port-margins report-slvt scan-enable-report report-port-paths || status=1; \
	$(GRADE_MAKE) report-port-margins report-slvt scan-enable-report report-port-paths || status=1; \
	$(COMPACT_MAKE) report-port-margins report-slvt scan-enable-report report-grid-drop report-port-paths || status=1; \
	$(MAKE) --no-print-directory router-drc-shipped || status=1; \
	exit $$status
