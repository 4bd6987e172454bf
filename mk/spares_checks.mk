# spare cells: the floorplan check's spare rules, and the scan checks that leave out spare_* and
# nothing else, each run on cut-down layouts that it must refuse
# tests/cases/check_floorplan_spares/make_cases.py writes the layouts of the three case folders.
SPARES_CASES  := tests/cases/check_floorplan_spares
SPARES_FOLDER ?= $(CHECKS)/spares_cases

SPARES_FAIL_TARGETS := check-spares-fails check-scan-spares-fails scan-enable-report-spares-fails

.PHONY: spares-checks-fails $(SPARES_FAIL_TARGETS)

spares-checks-fails:
	@failed=""; for target in $(SPARES_FAIL_TARGETS); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	    if [ -n "$$failed" ]; then echo "spare cases not refused:$$failed"; exit 1; fi; echo "spares-checks-fails: every case refused"

# The floorplan check must fail on each run and print each of the run's lines. The lines of a
# layout's own fault come with some that must hold there, so that the fault is seen to be the cause.
# base: two groups as they should be, which only the number of groups fails
SPARES_LINES_base         := '^FAIL 2 spare groups, not 27 to 33$$' \
                             '^ok   all 2 flops are scan flops on scan_en, 2 spare flops left out' \
                             '^ok   every spare group holds its 15 cells by role and master$$' \
                             '^ok   every spare tie drives its group' \
                             '^ok   no output of the 28 unused spares drives a net$$' \
                             '^ok   every input of the 28 unused spares is on its group' \
                             '^ok   no tie feeding a functional pin or a port' \
                             '^ok   no spare under a macro, in a halo, a channel or a pin keepout (2 macros, 1 channels, 2 pin' \
                             '^ok   a spare group within 20 um of all 4 functional cells (1 in the macro channels left out)' \
                             '^ok   two spare groups within 35 um of all 4 functional cells'
SPARES_LINES_no_spares    := 'no spare_. cell in the layout, so the spare rules are not run$$'
SPARES_LINES_required     := '^FAIL CHECK_SPARES=1 asks for spare groups'
SPARES_LINES_scan_enable  := '^FAIL 1 scan flops have SE off scan_en, 2 spare flops left out'
SPARES_LINES_group_cells  := '^FAIL spare group 00: inv0 is INVx1_ASAP7_75t_L$$' '^FAIL spare group 01: no xor2$$'
SPARES_LINES_spare_output := '^FAIL unused spare spare_g00_nand2_0 drives net eco_fix from Y$$'
SPARES_LINES_used         := '^ok   1 used spares in' '^ok   no output of the 27 unused spares drives a net$$'
SPARES_LINES_used_unknown := '^FAIL used spare spare_g07_inv0 is not a spare cell' '^FAIL used spare core_gate is not a spare cell'
SPARES_LINES_spare_input  := '^FAIL spare_g01_tie drives no net' '^FAIL pin C of unused spare spare_g01_nor4 is on spare_g00_low$$' \
                             '^FAIL pin CLK of unused spare spare_g01_flop is on clk$$'
SPARES_LINES_tie_feed     := '^FAIL tie net spare_g01_low feeds core_gate B$$'
SPARES_LINES_placement    := '^FAIL spare spare_g01_buf in the channel of u_desc_bank0.u_ram and u_desc_bank1.u_ram$$' \
                             '^FAIL spare spare_g00_inv0 in the halo of u_desc_bank1.u_ram$$' \
                             '^FAIL spare spare_g00_inv1 under u_desc_bank0.u_ram, in the pin keepout of u_desc_bank0.u_ram$$'
SPARES_LINES_distance     := '^FAIL 1 of 6 functional cells have no spare group within 20 um.* at far_first ' \
                             '^FAIL 1 of 6 functional cells have fewer than two spare groups within 35 um.* at far_second '

# $(call spares_case,RUN,LAYOUT,SETTINGS)
define spares_case
	@$(3) CHECK_START=$(SPARES_CASES)/$(2).def CHECK_PLACED=$(SPARES_CASES)/$(2).def CHECK_ROUTER=$(STACK)/fastroute.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(SPARES_FOLDER)/$(1).log 2>&1; \
	    if [ $$? = 0 ]; then echo "check_floorplan passed $(SPARES_CASES)/$(2).def ($(1))"; exit 1; fi; \
	    status=0; for line in $(SPARES_LINES_$(1)); do \
	        grep -q -- "$$line" $(SPARES_FOLDER)/$(1).log || { echo "check_floorplan, $(1): no line '$$line'"; status=1; }; \
	    done; \
	    test $$status = 0 || { tail -5 $(SPARES_FOLDER)/$(1).log; exit 1; }
endef

check-spares-fails: $(STACK)/stamp
	@mkdir -p $(SPARES_FOLDER)
	$(call spares_case,base,base,)
	$(call spares_case,no_spares,no_spares,)
	$(call spares_case,required,no_spares,CHECK_SPARES=1)
	$(call spares_case,scan_enable,scan_enable,)
	$(call spares_case,group_cells,group_cells,)
	$(call spares_case,spare_output,spare_output,)
	$(call spares_case,used,spare_output,CHECK_SPARES_USED=$(SPARES_CASES)/used.txt)
	$(call spares_case,used_unknown,spare_output,CHECK_SPARES_USED=$(SPARES_CASES)/used_unknown.txt)
	$(call spares_case,spare_input,spare_input,)
	$(call spares_case,tie_feed,tie_feed,)
	$(call spares_case,placement,placement,)
	$(call spares_case,distance,distance,)
	@echo "check_floorplan refuses the 12 runs on $(SPARES_CASES), each with its own lines"

# two chains and a spare group, one chain's second flop with its scan enable tied low
check-scan-spares-fails:
	@if $(CHECK_MAKE) check-scan SCAN_LAYOUT=tests/cases/check_scan_spares/placed.def SCAN_HOLD= \
	    SCAN_FOLDER=$(SPARES_FOLDER)/scan; then \
	    echo "check-scan passed tests/cases/check_scan_spares"; exit 1; \
	fi
	@grep -q '^check_scan: 1 spare flops left out' $(SPARES_FOLDER)/scan/chains.log || \
	    (echo "check-scan did not leave out the spare flop"; exit 1)
	@grep -q 'the chains do not shift' $(SPARES_FOLDER)/scan/sim.log || (echo "check-scan did not reach its simulation"; exit 1)
	@echo "check-scan refuses tests/cases/check_scan_spares"

# the same layout: of its four functional scan enables, one is off scan_en
scan-enable-report-spares-fails: $(STACK)/stamp
	@mkdir -p $(SPARES_FOLDER)
	@if SCAN_ENABLE_DEF=tests/cases/report_scan_enable/placed.def SCAN_ENABLE_SPEF=tests/cases/report_scan_enable/hj_case.spef \
	    SCAN_ENABLE_SDC=tests/cases/report_scan_enable/hj_case.func.sdc SCAN_ENABLE_CORNER=SS \
	    openroad -no_splash -exit scripts/report_scan_enable.tcl > $(SPARES_FOLDER)/scan_enable.log 2>&1; then \
	    echo "report_scan_enable passed tests/cases/report_scan_enable"; exit 1; \
	fi
	@grep -q '^report_scan_enable: 1 spare flops left out' $(SPARES_FOLDER)/scan_enable.log && \
	    grep -q '^FAIL 1 of 4 scan and test enables are not driven from scan_en' $(SPARES_FOLDER)/scan_enable.log || \
	    (grep -E '^(FAIL|report_scan_enable:)' $(SPARES_FOLDER)/scan_enable.log || tail -5 $(SPARES_FOLDER)/scan_enable.log; exit 1)
	@echo "report_scan_enable refuses tests/cases/report_scan_enable"
