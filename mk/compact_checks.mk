# the compact derivative's floorplan rules and abstract: the starting utilization, the APB pins west
# of clk and rst_n, release 1.1's pin order along each edge, and the abstract's pins by edge and order
# tests/cases/check_floorplan_compact/make_cases.py cut the layouts of that folder from release 1.1's.
COMPACT_CASES      := tests/cases/check_floorplan_compact
COMPACT_FOLDER     ?= $(CHECKS)/compact_cases
COMPACT_LAYOUT     ?= build/$(DESIGN)_compact
COMPACT_PIN_RULES  := APB_PINS_WEST_OF=clock_pins PIN_ORDER_DEF=$(COMPACT_CASES)/reference.def

LEF_ORDER_CASES    := tests/cases/check_lef_compare_order
LEF_RESCALE_SOURCE ?= $(ECO)/views/$(DESIGN).lef
LEF_RESCALE_FOLDER ?= $(CHECKS)/lef_rescaled
# the derivative's die in um, and a shift of every pin along its edge
LEF_RESCALE_SHAPE  ?= 199.206 142.29 -0.5

COMPACT_FAIL_TARGETS := compact-check-fails check-lef-compare-order-fails

.PHONY: compact-checks-fails $(COMPACT_FAIL_TARGETS) compact-util-fails check-lef-compare-order check-lef-compare-rescaled

compact-checks-fails:
	@failed=""; for target in $(COMPACT_FAIL_TARGETS); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	    if [ -n "$$failed" ]; then echo "compact cases not refused:$$failed"; exit 1; fi; echo "compact-checks-fails: every case refused"

# The cut-down layouts fail the check's other rules (no cells, no scan flops), so each run must also
# print its own lines. The reference itself holds both pin rules, so that the edits are seen to be
# the cause.
COMPACT_LINES_reference    := '^ok   every signal port on its edge, the APB, pclk, presetn and scan pins west of clk and rst_n$$' \
                              '^ok   pin edges and order as in $(COMPACT_CASES)/reference.def: 17 signal ports, 4 west, 5 east, 8 south, 0 north$$'
COMPACT_LINES_wrong_edge   := '^FAIL port m_match_tvalid at (100.02, 156.83) is on the wrong edge$$' \
                              '^FAIL port m_match_tvalid is on the north edge, on the east edge in $(COMPACT_CASES)/reference.def$$'
COMPACT_LINES_swapped      := '^ok   every signal port on its edge, the APB' \
                              '^FAIL ports m_match_tdata\[64\] and m_match_tlast are in the other order along the east edge than in ' \
                              '^FAIL ports m_match_tlast and m_match_tready are in the other order along the east edge than in ' \
                              '^FAIL 2 neighbouring pairs of ports out of the order of '
COMPACT_LINES_apb_east     := '^FAIL port apb_paddr\[2\] at (95.00, 0.04) is not on the south edge west of clk and rst_n (91.98 um)$$' \
                              '^FAIL ports apb_paddr\[2\] and clk are in the other order along the south edge than in '
COMPACT_LINES_apb_alone    := '^FAIL port apb_paddr\[2\] at (95.00, 0.04) is not on the south edge west of clk and rst_n (91.98 um)$$'
COMPACT_LINES_unparsed     := '^FAIL 1 pins of the pin order reference $(COMPACT_CASES)/unparsed.def cannot be parsed: apb_paddr\[0\]$$'
COMPACT_LINES_other_ports  := '^FAIL the signal ports differ from $(COMPACT_CASES)/other_ports.def: 1 only in the layout (presetn), 1 only there (debug_clk)$$'
COMPACT_LINES_absent       := '^FAIL the pin order reference $(COMPACT_CASES)/absent.def is unreadable$$'
COMPACT_LINES_west_of      := "^FAIL APB_PINS_WEST_OF 'middle' is neither bucket_store nor clock_pins$$"
COMPACT_LINES_start_text   := "^FAIL START_UTILIZATION 'half' is unset or not a figure in percent"
COMPACT_LINES_start_unset  := "^FAIL START_UTILIZATION '' is unset or not a figure in percent"

# $(call compact_case,RUN,LAYOUT,SETTINGS)
define compact_case
	@env $(3) CHECK_START=$(COMPACT_CASES)/$(2).def CHECK_PLACED=$(COMPACT_CASES)/$(2).def CHECK_ROUTER=$(STACK)/fastroute.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(COMPACT_FOLDER)/$(1).log 2>&1; \
	    if [ $$? = 0 ]; then echo "check_floorplan passed $(COMPACT_CASES)/$(2).def ($(1))"; exit 1; fi; \
	    status=0; for line in $(COMPACT_LINES_$(1)); do \
	        grep -q -- "$$line" $(COMPACT_FOLDER)/$(1).log || { echo "check_floorplan, $(1): no line '$$line'"; status=1; }; \
	    done; \
	    test $$status = 0 || { grep -E '^(FAIL|check_floorplan)' $(COMPACT_FOLDER)/$(1).log || tail -5 $(COMPACT_FOLDER)/$(1).log; exit 1; }
endef

compact-check-fails: $(STACK)/stamp
	@mkdir -p $(COMPACT_FOLDER)
	$(call compact_case,reference,reference,$(COMPACT_PIN_RULES))
	$(call compact_case,wrong_edge,wrong_edge,$(COMPACT_PIN_RULES))
	$(call compact_case,swapped,swapped,$(COMPACT_PIN_RULES))
	$(call compact_case,apb_east,apb_east,$(COMPACT_PIN_RULES))
	$(call compact_case,apb_alone,apb_east,APB_PINS_WEST_OF=clock_pins PIN_ORDER_DEF=)
	$(call compact_case,unparsed,reference,$(COMPACT_PIN_RULES) PIN_ORDER_DEF=$(COMPACT_CASES)/unparsed.def)
	$(call compact_case,other_ports,reference,$(COMPACT_PIN_RULES) PIN_ORDER_DEF=$(COMPACT_CASES)/other_ports.def)
	$(call compact_case,absent,reference,$(COMPACT_PIN_RULES) PIN_ORDER_DEF=$(COMPACT_CASES)/absent.def)
	$(call compact_case,west_of,reference,$(COMPACT_PIN_RULES) APB_PINS_WEST_OF=middle)
	$(call compact_case,start_text,reference,$(COMPACT_PIN_RULES) START_UTILIZATION=half)
	$(call compact_case,start_unset,reference,-u START_UTILIZATION $(COMPACT_PIN_RULES))
	@echo "check_floorplan refuses the 11 runs on $(COMPACT_CASES), each with its own lines"

# The derivative's own start, about 62%, held to the 52% of every earlier level.
compact-util-fails: $(STACK)/stamp
	@for stage in floorplan place; do test -f $(COMPACT_LAYOUT)/$$stage/$(DESIGN).def || \
	    { echo "compact-util-fails: no layout $(COMPACT_LAYOUT)/$$stage/$(DESIGN).def, which make GRADE=compact place writes"; exit 1; }; done
	@mkdir -p $(COMPACT_FOLDER)
	@if START_UTILIZATION=52 CHECK_START=$(COMPACT_LAYOUT)/floorplan/$(DESIGN).def CHECK_PLACED=$(COMPACT_LAYOUT)/place/$(DESIGN).def \
	    CHECK_ROUTER=$(STACK)/fastroute.tcl openroad -no_splash -exit scripts/check_floorplan.tcl > $(COMPACT_FOLDER)/start_52.log 2>&1; then \
	    echo "check_floorplan passed the derivative's placed layout at START_UTILIZATION=52"; exit 1; \
	fi
	@grep '^FAIL utilization at the start is .*, not 52% within 2 points$$' $(COMPACT_FOLDER)/start_52.log || \
	    { echo "check_floorplan did not refuse the derivative's start at 52%"; grep -E '^(ok   util|FAIL|check_floorplan)' $(COMPACT_FOLDER)/start_52.log || \
	      tail -5 $(COMPACT_FOLDER)/start_52.log; exit 1; }
	@echo "check_floorplan refuses the start of $(COMPACT_LAYOUT) at START_UTILIZATION=52"

# abstracts compared by pin edge and order along the edge, on any outline
check-lef-compare-order:
	@rm -rf $(LEF_COMPARE_FOLDER) && mkdir -p $(LEF_COMPARE_FOLDER)
	@test -f $(LEF_REFERENCE) || (echo "check-lef-compare-order: no reference abstract $(LEF_REFERENCE)"; exit 1)
	@test -f $(LEF_CANDIDATE) || (echo "check-lef-compare-order: no candidate abstract $(LEF_CANDIDATE)"; exit 1)
	@echo "check-lef-compare-order: $(LEF_CANDIDATE) against $(LEF_REFERENCE)"
	@$(PYTHON_EXE) scripts/check_lef_compare.py --pins edge-order --reference $(LEF_REFERENCE) --candidate $(LEF_CANDIDATE) \
	    > $(LEF_COMPARE_FOLDER)/compare.log 2>&1; \
	    status=$$?; grep -E '^(FAIL |not shown: |check_lef_compare: )' $(LEF_COMPARE_FOLDER)/compare.log || \
	    tail -5 $(LEF_COMPARE_FOLDER)/compare.log; exit $$status

# on other outlines than the reference's: two east pins swapped, and clk moved to the north edge
check-lef-compare-order-fails:
	@if $(CHECK_MAKE) check-lef-compare-order LEF_REFERENCE=$(LEF_ORDER_CASES)/reference.lef \
	    LEF_CANDIDATE=$(LEF_ORDER_CASES)/swapped.lef LEF_COMPARE_FOLDER=$(CHECKS)/lef_order_swapped; then \
	    echo "check-lef-compare-order passed $(LEF_ORDER_CASES)/swapped.lef"; exit 1; \
	fi
	@grep -q '^FAIL pins m_match_tdata\[0\] and m_match_tlast are in the other order along the east edge: ' \
	    $(CHECKS)/lef_order_swapped/compare.log && \
	    grep -q '^check_lef_compare: .*, outline 10.08 BY 8.64 in the reference and 9.6 BY 8.16 in the candidate, 1 difference$$' \
	    $(CHECKS)/lef_order_swapped/compare.log || (echo "check-lef-compare-order did not find the swapped pins alone"; exit 1)
	@if $(CHECK_MAKE) check-lef-compare-order LEF_REFERENCE=$(LEF_ORDER_CASES)/reference.lef \
	    LEF_CANDIDATE=$(LEF_ORDER_CASES)/moved.lef LEF_COMPARE_FOLDER=$(CHECKS)/lef_order_moved; then \
	    echo "check-lef-compare-order passed $(LEF_ORDER_CASES)/moved.lef"; exit 1; \
	fi
	@grep -q '^FAIL pin clk: on the south edge in the reference, on the north edge in the candidate$$' \
	    $(CHECKS)/lef_order_moved/compare.log && \
	    grep -q '^check_lef_compare: .*, 1 difference$$' $(CHECKS)/lef_order_moved/compare.log || \
	    (echo "check-lef-compare-order did not find the moved pin alone"; exit 1)
	@echo "check-lef-compare-order refuses $(LEF_ORDER_CASES)/swapped.lef and moved.lef"

# release 1.1's abstract on the derivative's die, every pin moved along its edge: the edge-order
# comparison must take it and the exact one refuse it
check-lef-compare-rescaled:
	@test -f $(LEF_RESCALE_SOURCE) || (echo "check-lef-compare-rescaled: no abstract $(LEF_RESCALE_SOURCE), which make eco-views writes"; exit 1)
	@mkdir -p $(LEF_RESCALE_FOLDER)
	@$(PYTHON_EXE) $(LEF_ORDER_CASES)/rescale.py $(LEF_RESCALE_SOURCE) $(LEF_RESCALE_FOLDER)/$(DESIGN).lef $(LEF_RESCALE_SHAPE)
	@$(CHECK_MAKE) check-lef-compare-order LEF_REFERENCE=$(LEF_RESCALE_SOURCE) LEF_CANDIDATE=$(LEF_RESCALE_FOLDER)/$(DESIGN).lef \
	    LEF_COMPARE_FOLDER=$(LEF_RESCALE_FOLDER)/edge_order
	@grep -q '^check_lef_compare: .*, same pins, on the same edges in the same order$$' $(LEF_RESCALE_FOLDER)/edge_order/compare.log
	@if $(CHECK_MAKE) check-lef-compare LEF_REFERENCE=$(LEF_RESCALE_SOURCE) LEF_CANDIDATE=$(LEF_RESCALE_FOLDER)/$(DESIGN).lef \
	    LEF_COMPARE_FOLDER=$(LEF_RESCALE_FOLDER)/exact > /dev/null; then \
	    echo "check-lef-compare passed the rescaled copy, which moves every pin"; exit 1; \
	fi
	@echo "check-lef-compare-order takes the rescaled copy of $(LEF_RESCALE_SOURCE), $$(grep '^check_lef_compare: ' \
	    $(LEF_RESCALE_FOLDER)/exact/compare.log | sed 's/.*, //') in the exact comparison"
