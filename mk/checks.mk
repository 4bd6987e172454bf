CHECKS        := $(BUILD)/checks
CHECK_THREADS := 4
PYTHON_EXE    ?= python3
PLACED_DEF    := $(BUILD)/place/$(DESIGN).def
FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds
LATEST_DEF    := $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))

CELL_MODELS   := $(filter-out %/dff.v %/empty.v,$(wildcard $(PLATFORM)/verilog/stdcell/*.v))
MACRO_MODELS  := models/hj_macro_trace.sv models/fakeram_256x64.v models/fakeram7_256x32.v models/fakeregfile_128x64.v
CELL_LEFS     := $(foreach vt,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)

include tools/equiv.mk
include tools/scan_sim.mk
include tools/xprop.mk

CHECK_TARGETS := check equiv check-scan check-xprop check-slvt check-gds-layers check-clock-tree

.PHONY: checks checks-fails $(CHECK_TARGETS) $(addsuffix -fails,$(CHECK_TARGETS))

# Each check runs on, and each failing case is refused, even where another fails first.
checks:
	@failed=""; for target in $(CHECK_TARGETS); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	    if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks: all passed"

checks-fails:
	@failed=""; for target in $(addsuffix -fails,$(CHECK_TARGETS)); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	    if [ -n "$$failed" ]; then echo "failing cases not refused:$$failed"; exit 1; fi; echo "checks-fails: every case refused"

# the check's own make call, on another input
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# netlist of a DEF without taps and fill; $(call write_netlist,DEF,NETLIST,DROPPED_OUTPUTS,LOG)
write_netlist = NETLIST_DEF=$(1) NETLIST_OUT=$(2) NETLIST_DROP="$(3)" openroad -no_splash -exit scripts/check_netlist.tcl \
                > $(4) 2>&1 || (tail -5 $(4); exit 1)

# The kit models its cells in RVT alone, so the simulated copy of a netlist names RVT cells.
# $(call sim_netlist,DEF,NETLIST,LOG)
sim_netlist = $(call write_netlist,$(1),$(2),,$(3)) && sed -i -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(2)

# equivalence
# $(call equiv_run,FOLDER,TOP,RTL_FILES,DEF,HINTS); FOLDER/status holds the prover's exit code
define equiv_run
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@test -f $(4) || (echo "equiv: no layout $(4)"; exit 1)
	@$(call write_netlist,$(4),$(1)/inputs/net.v,scan_out,$(1)/netlist.log)
	@$(if $(5),cp -r $(5) $(1)/inputs/hints)
	@real=$$(cd $(1) && pwd -P); \
	$(call EQUIV_REFERENCE,$$real,$(2),$(3)) > $(1)/reference.log 2>&1 || (tail -5 $(1)/reference.log; exit 1); \
	$(call EQUIV_JOB,$$real,$(2)); \
	($(call EQUIV_PROVE,$$real)) > $(1)/proof.out 2>&1; echo $$? > $(1)/status
	@echo "equiv $(4): exit $$(cat $(1)/status), $$($(call EQUIV_VERDICT,$(1)))"
endef

EQUIV_LAYOUT ?= $(PLACED_DEF)
EQUIV_RTL    ?= $(RTL_FILES)

equiv: $(STACK)/stamp
	$(call equiv_run,$(CHECKS)/equiv,$(DESIGN),$(EQUIV_RTL),$(EQUIV_LAYOUT),$(EQUIV_HINTS))
	@test "$$(cat $(CHECKS)/equiv/status)" = 0

# a netlist whose core flop takes a NOR where the RTL has an AND
equiv-fails: $(STACK)/stamp
	$(call equiv_run,$(CHECKS)/equiv_case,hj_case,tests/cases/equiv/hj_case.v,tests/cases/equiv/placed.def,)
	@test "$$(cat $(CHECKS)/equiv_case/status)" = 1 || (echo "equiv did not find the difference in tests/cases/equiv"; exit 1)
	@echo "equiv refuses tests/cases/equiv"

# scan shift through every chain
SCAN_LAYOUT ?= $(LATEST_DEF)
SCAN_FOLDER ?= $(CHECKS)/scan
SCAN_HOLD   ?= rst_n=1 presetn=1

check-scan: $(STACK)/stamp
	@rm -rf $(SCAN_FOLDER) && mkdir -p $(SCAN_FOLDER)
	@test -f $(SCAN_LAYOUT) || (echo "check-scan: no layout $(SCAN_LAYOUT)"; exit 1)
	@echo "check-scan: chains of $(SCAN_LAYOUT)"
	@SCAN_DEF=$(SCAN_LAYOUT) SCAN_TB=$(SCAN_FOLDER)/check_scan_tb.sv SCAN_HOLD="$(SCAN_HOLD)" \
	    openroad -no_splash -exit scripts/check_scan.tcl > $(SCAN_FOLDER)/chains.log 2>&1; \
	    status=$$?; sed -n '/^\(FAIL\|chain \)/,$$p' $(SCAN_FOLDER)/chains.log; exit $$status
	@$(call sim_netlist,$(SCAN_LAYOUT),$(SCAN_FOLDER)/netlist.v,$(SCAN_FOLDER)/netlist.log)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_FOLDER)/netlist.v $(SCAN_FOLDER)/check_scan_tb.sv > $(SCAN_FOLDER)/files.f
	@$(call SCAN_SIM,$(SCAN_FOLDER)/files.f,$(SCAN_FOLDER)/sim.log); \
	    status=$$?; grep '^check_scan' $(SCAN_FOLDER)/sim.log; \
	    test $$status = 0 && grep -q '^check_scan: .* bits compared, 0 differ$$' $(SCAN_FOLDER)/sim.log

# two chains, one of whose flops has its scan enable tied low
check-scan-fails:
	@if $(CHECK_MAKE) check-scan SCAN_LAYOUT=tests/cases/check_scan/placed.def SCAN_HOLD= \
	    SCAN_FOLDER=$(CHECKS)/scan_case; then \
	    echo "check-scan passed tests/cases/check_scan"; exit 1; \
	fi
	@grep -q 'the chains do not shift' $(CHECKS)/scan_case/sim.log || (echo "check-scan did not reach its simulation"; exit 1)
	@echo "check-scan refuses tests/cases/check_scan"

# unknown control outputs after both resets
XPROP_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
XPROP_DESIGN  ?= design.json
XPROP_WATCH   ?= s_tuple_tready m_match_tvalid m_match_tlast apb_pready apb_pslverr
XPROP_FOLDER  ?= $(CHECKS)/xprop

check-xprop: $(STACK)/stamp
	@rm -rf $(XPROP_FOLDER) && mkdir -p $(XPROP_FOLDER)
	@test -f $(XPROP_NETLIST) || (echo "check-xprop: no netlist $(XPROP_NETLIST)"; exit 1)
	@echo "check-xprop: $(XPROP_NETLIST)"
	@$(if $(filter %.def,$(XPROP_NETLIST)), \
	    $(call sim_netlist,$(XPROP_NETLIST),$(XPROP_FOLDER)/netlist.v,$(XPROP_FOLDER)/netlist.log), \
	    sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(XPROP_NETLIST) > $(XPROP_FOLDER)/netlist.v)
	@python3 scripts/check_xprop.py --netlist $(XPROP_FOLDER)/netlist.v --design $(XPROP_DESIGN) \
	    --watch $(XPROP_WATCH) --out $(XPROP_FOLDER)/check_xprop_tb.sv
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(XPROP_FOLDER)/netlist.v $(XPROP_FOLDER)/check_xprop_tb.sv > $(XPROP_FOLDER)/files.f
	@$(call XPROP_SIM,$(XPROP_FOLDER)/files.f,$(XPROP_FOLDER)/sim.log); \
	    status=$$?; grep '^check_xprop' $(XPROP_FOLDER)/sim.log; \
	    test $$status = 0 && grep -q '^check_xprop: 0 of [0-9]* outputs unknown' $(XPROP_FOLDER)/sim.log

# a ready flop without a reset
check-xprop-fails:
	@if $(CHECK_MAKE) check-xprop XPROP_NETLIST=tests/cases/check_xprop/netlist.v \
	    XPROP_DESIGN=tests/cases/check_xprop/design.json XPROP_WATCH="s_tuple_tready apb_pready" \
	    XPROP_FOLDER=$(CHECKS)/xprop_case; then \
	    echo "check-xprop passed tests/cases/check_xprop"; exit 1; \
	fi
	@grep -q 'outputs are unknown after the resets' $(CHECKS)/xprop_case/sim.log || (echo "check-xprop did not reach its simulation"; exit 1)
	@echo "check-xprop refuses tests/cases/check_xprop"

# SLVT share of the final netlist
SLVT_LAYOUT ?= $(FINAL_DEF)

check-slvt:
	@test -f $(SLVT_LAYOUT) || (echo "check-slvt: no layout $(SLVT_LAYOUT)"; exit 1)
	@echo "check-slvt: cells of $(SLVT_LAYOUT)"
	@python3 scripts/check_slvt.py --def $(SLVT_LAYOUT) --lef $(CELL_LEFS) --limit 32

# two SLVT cells of three
check-slvt-fails:
	@mkdir -p $(CHECKS)
	@if $(CHECK_MAKE) check-slvt SLVT_LAYOUT=tests/cases/check_slvt/final.def > $(CHECKS)/slvt_case.log 2>&1; then \
	    cat $(CHECKS)/slvt_case.log; echo "check-slvt passed tests/cases/check_slvt"; exit 1; \
	fi
	@grep '^check_slvt: SLVT .* over the' $(CHECKS)/slvt_case.log || (cat $(CHECKS)/slvt_case.log; exit 1)
	@echo "check-slvt refuses tests/cases/check_slvt"

# no shape above M7 in the GDS, and the tracks that the grid takes on M5 to M7
GDS_LAYOUT ?= $(FINAL_GDS)
GDS_DEF    ?= $(FINAL_DEF)
GDS_FOLDER ?= $(CHECKS)/gds_layers

check-gds-layers: $(STACK)/stamp
	@mkdir -p $(GDS_FOLDER)
	@test -f $(GDS_LAYOUT) || (echo "check-gds-layers: no GDS $(GDS_LAYOUT)"; exit 1)
	@test -f $(GDS_DEF) || (echo "check-gds-layers: no layout $(GDS_DEF)"; exit 1)
	@echo "check-gds-layers: $(GDS_LAYOUT) and the grid of $(GDS_DEF)"
	@$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(GDS_LAYOUT) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    > $(GDS_FOLDER)/layers.log 2>&1; echo $$? > $(GDS_FOLDER)/layers.status
	@grep -E '^(M[5-9]|V[6-9]) |^FAIL|^check_gds_layers|Error|error' $(GDS_FOLDER)/layers.log || tail -5 $(GDS_FOLDER)/layers.log
	@TRACKS_DEF=$(GDS_DEF) openroad -no_splash -exit scripts/check_grid_tracks.tcl > $(GDS_FOLDER)/tracks.log 2>&1; \
	    echo $$? > $(GDS_FOLDER)/tracks.status
	@sed -n '/^layer /,$$p' $(GDS_FOLDER)/tracks.log | grep . || tail -5 $(GDS_FOLDER)/tracks.log
	@test "$$(cat $(GDS_FOLDER)/layers.status)$$(cat $(GDS_FOLDER)/tracks.status)" = 00

# an M8 shape and a V7 cut in the GDS, and M7 straps over half the tracks
check-gds-layers-fails:
	@if $(CHECK_MAKE) check-gds-layers GDS_LAYOUT=tests/cases/check_gds_layers/final.gds \
	    GDS_DEF=tests/cases/check_gds_layers/final.def GDS_FOLDER=$(CHECKS)/gds_layers_case; then \
	    echo "check-gds-layers passed tests/cases/check_gds_layers"; exit 1; \
	fi
	@grep -q '^FAIL .* on M8' $(CHECKS)/gds_layers_case/layers.log && \
	    grep -q '^FAIL the grid takes' $(CHECKS)/gds_layers_case/tracks.log || \
	    (echo "check-gds-layers did not find both faults"; exit 1)
	@echo "check-gds-layers refuses tests/cases/check_gds_layers"

# insertion, skew and slew of the clock trees in each mode and corner
CLOCK_LAYOUT  ?= $(FINAL_DEF)
CLOCK_SPEF    ?= $(wildcard $(BUILD)/final/$(DESIGN).spef)
CLOCK_SDCS    ?= $(SDC_FILES)
CLOCK_CORNERS ?= SS TT FF
CLOCK_FOLDER  ?= $(CHECKS)/clock_tree

# The corners of a mode run side by side, one session each.
check-clock-tree: $(STACK)/stamp
	@rm -rf $(CLOCK_FOLDER) && mkdir -p $(CLOCK_FOLDER)
	@test -f $(CLOCK_LAYOUT) || (echo "check-clock-tree: no layout $(CLOCK_LAYOUT)"; exit 1)
	@status=0; \
	for sdc in $(CLOCK_SDCS); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	    sessions=""; \
	    for corner in $(CLOCK_CORNERS); do \
	        CLOCK_DEF=$(CLOCK_LAYOUT) CLOCK_SDC=$$sdc CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) \
	        CLOCK_SLEWS=$(CLOCK_FOLDER)/$${mode}_$$corner.slews.tsv \
	            openroad -no_splash -exit scripts/check_clock_tree.tcl > $(CLOCK_FOLDER)/$${mode}_$$corner.log 2>&1 & \
	        sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session || status=1; done; \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CLOCK_FOLDER)/$${mode}_$$corner.log; \
	        sed -n '/^check_clock_tree: mode/,$$p' $$log | grep -v '^times in' | grep . || tail -5 $$log; \
	    done; \
	done; \
	exit $$status

# a clock limit of 1 ps in the constraints
check-clock-tree-fails:
	@if $(CHECK_MAKE) check-clock-tree CLOCK_LAYOUT=tests/cases/check_clock_tree/placed.def CLOCK_SPEF= \
	    CLOCK_SDCS=tests/cases/check_clock_tree/hj_case.func.sdc CLOCK_CORNERS=SS \
	    CLOCK_FOLDER=$(CHECKS)/clock_tree_case; then \
	    echo "check-clock-tree passed tests/cases/check_clock_tree"; exit 1; \
	fi
	@grep -q "^FAIL .* over the SDC's limit" $(CHECKS)/clock_tree_case/func_SS.log || \
	    (echo "check-clock-tree did not judge the slews"; exit 1)
	@echo "check-clock-tree refuses tests/cases/check_clock_tree"
include mk/lef_compare.mk
