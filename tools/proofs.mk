# proofs that a mutant of the compact derivative changes no output
# Both designs start from the reset of rst_n and presetn. Only exit 0 of eqcheck is a proof: 1 is a
# difference with its trace in difference.vcd, and 2 no answer within the budget.
PROOFS         := build/proofs
PROOF_CASES    := tests/cases/mutant_proofs
PROOF_THREADS  := 4
PROOF_BUDGET_S := 1800
PROOF_SEARCH_S := 1500
PROOF_RTL      := $(notdir $(shell python3 -c 'import json; \
                      print(" ".join(json.load(open("designs/$(DESIGN)_compact.json"))["files"]))' 2>/dev/null))

# Jobs are named after their patch, or unchanged. The plain form compares every macro at its pins
# as a black box, against the reference of the sources. The _memory form reads the descriptor
# register files as the project's model and keeps the other macros as boxes. Its golden is the
# sources in gates like the copy, since the model's undefined reads are x, which a reference
# leaves open under mode reset.
# A job ending in _unset is its mutant's plain job with registers that no reset sets chosen after
# the reset, a weaker claim.
PROOF_MUTANTS := regs_paddr9_stuck0 regs_snapshot_enable_inverted desc_sweep_row5_inverted \
                 append_slot5_compare_bit2_stuck1 regs_status_release_stuck1 regs_status_release_wire_stuck1 \
                 egress_idle_skid_stuck0 pack_idle_empty_stuck1
PROOF_JOBS    := unchanged unchanged_memory regs_paddr9_stuck0 regs_paddr9_stuck0_memory \
                 regs_snapshot_enable_inverted desc_sweep_row5_inverted desc_sweep_row5_inverted_memory \
                 append_slot5_compare_bit2_stuck1 regs_status_release_stuck1 regs_status_release_wire_stuck1 \
                 egress_idle_skid_stuck0 pack_idle_empty_stuck1 regs_status_release_stuck1_unset \
                 egress_idle_skid_stuck0_unset pack_idle_empty_stuck1_unset
PROOF_COPIES  := built $(PROOF_MUTANTS)

PROOF_CELL_LIBS  := $(foreach group,AO INVBUF OA SEQ SIMPLE, \
                        $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))
PROOF_MACRO_LIBS := $(addprefix $(PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_128x64.lib)
PROOF_RF_MODEL   := $(PROOFS)/model/fakeregfile_128x64.v

# gates as read, with the register names of the text and the same value for every undefined bit
PROOF_GATES = gatesyn --top $(DESIGN) --threads $(PROOF_THREADS) --registers keep --same-polarity \
              --undefined fixed --stop-after blast

.PHONY: proofs proofs-check proofs-record
.SECONDARY: $(foreach copy,$(PROOF_COPIES),$(PROOFS)/source/$(copy)/stamp)

$(PROOFS)/source/built/stamp: $(COMPACT_SOURCE)/stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(COMPACT_SOURCE)/rtl $(@D)/
	@touch $@

$(PROOFS)/source/%/stamp: $(COMPACT_SOURCE)/stamp $(PROOF_CASES)/%.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(COMPACT_SOURCE)/rtl $(@D)/
	patch -s -p1 --no-backup-if-mismatch -d $(@D) < $(PROOF_CASES)/$*.patch
	@touch $@

# The model reports each access to the testbench; those calls are taken out.
$(PROOF_RF_MODEL): $(COMPACT_SOURCE)/stamp
	@mkdir -p $(@D)
	sed -e '/hj_macro_trace/d' -e '/^ *integer *macro;/d' $(COMPACT_SOURCE)/models/fakeregfile_128x64.v > $@
	@! grep -n 'macro' $@ || (echo "proofs: the register file model still reports to the testbench"; rm $@; exit 1)

$(PROOFS)/source/%/reference.v: $(PROOFS)/source/%/stamp
	gatesyn ref --top $(DESIGN) --threads $(PROOF_THREADS) $(addprefix --lib ,$(PROOF_CELL_LIBS) $(PROOF_MACRO_LIBS)) \
	    --findings $@.findings -o $@ $(addprefix $(@D)/rtl/,$(PROOF_RTL)) > $@.log 2>&1 || (tail -5 $@.log; exit 1)

$(PROOFS)/source/%/boxes.gates.v: $(PROOFS)/source/%/stamp
	$(PROOF_GATES) $(addprefix --lib ,$(PROOF_CELL_LIBS) $(PROOF_MACRO_LIBS)) --dump blast=$@ \
	    $(addprefix $(@D)/rtl/,$(PROOF_RTL)) > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	@test -s $@

$(PROOFS)/source/%/memory.gates.v: $(PROOFS)/source/%/stamp $(PROOF_RF_MODEL)
	$(PROOF_GATES) $(addprefix --lib ,$(PROOF_CELL_LIBS) $(filter-out %/fakeregfile_128x64.lib,$(PROOF_MACRO_LIBS))) \
	    --mem-max-bits 8192 --dump blast=$@ $(addprefix $(@D)/rtl/,$(PROOF_RTL)) $(PROOF_RF_MODEL) > $@.log 2>&1 || \
	    (tail -5 $@.log; exit 1)
	@test -s $@

PROOF_NETLISTS := $(PROOFS)/source/built/reference.v \
                  $(foreach copy,$(PROOF_COPIES),$(PROOFS)/source/$(copy)/boxes.gates.v $(PROOFS)/source/$(copy)/memory.gates.v)

# a job's copy and form
proof_copy = $(or $(filter-out unchanged,$(patsubst %_unset,%,$(patsubst %_memory,%,$(1)))),built)
proof_form = $(if $(filter %_memory,$(1)),memory,boxes)

# eqcheck refuses a path through a symbolic link and inputs in its own folder. Its search for a
# relation between the registers stops at a share of the budget. With the register files as
# memories that was 672 s of 1800 by default, and 1152 s with EQCHECK_SEARCH_S at 1500.
$(PROOFS)/%/status: $(PROOF_NETLISTS) tools/proofs/%/job.yaml FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	@cp tools/proofs/$*/job.yaml $(@D)/
	@cp $(PROOF_CELL_LIBS) $(PROOF_MACRO_LIBS) $(@D)/inputs/
	@if [ $(call proof_form,$*) = memory ]; then \
	    rm $(@D)/inputs/fakeregfile_128x64.lib; \
	    cp $(PROOFS)/source/built/memory.gates.v $(@D)/inputs/golden.v; \
	else \
	    cp $(PROOFS)/source/built/reference.v $(@D)/inputs/golden.v; \
	    cp $(PROOFS)/source/built/reference.v.boxes $(@D)/inputs/golden.v.boxes; \
	fi
	@cp $(PROOFS)/source/$(call proof_copy,$*)/$(call proof_form,$*).gates.v $(@D)/inputs/candidate.v
	@cd $$(cd $(@D) && pwd -P) && start=$$(date +%s.%N); \
	    EQCHECK_SEARCH_S=$(PROOF_SEARCH_S) timeout $$(( $(PROOF_BUDGET_S) + 300 )) eqcheck --config job.yaml > proof.out 2>&1; \
	    echo $$? > status; \
	    awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > seconds
	@(echo "$*: exit $$(cat $(@D)/status) after $$(cat $(@D)/seconds) s"; \
	  grep -h -E 'Found difference for|Verdict:' $(@D)/proof.out | sed 's/^\(\[[^]]*\] \)*//'; \
	  python3 -c 'import json; why = json.load(open("$(@D)/report.json"))["why"]; why and print("why:", why)' 2>/dev/null) \
	    > $(@D)/report.txt
	@cat $(@D)/report.txt

proof-%: $(PROOFS)/%/status
	@true

# The set-up has to pass an unchanged copy and find the difference of a known mutant, in both forms.
define proofs_check
	@for job in $(PROOF_JOBS); do head -1 $(PROOFS)/$$job/report.txt || exit 1; done
	@test "$$(cat $(PROOFS)/unchanged/status)" = 0 || (echo "proofs: the unchanged copy was not proved"; exit 1)
	@test "$$(cat $(PROOFS)/unchanged_memory/status)" = 0 || (echo "proofs: the unchanged copy was not proved with the model"; exit 1)
	@test "$$(cat $(PROOFS)/regs_paddr9_stuck0/status)" = 1 || (echo "proofs: the known mutant was not found"; exit 1)
	@test "$$(cat $(PROOFS)/regs_paddr9_stuck0_memory/status)" = 1 || (echo "proofs: the known mutant was not found with the model"; exit 1)
endef

proofs: $(addprefix $(PROOFS)/,$(addsuffix /status,$(PROOF_JOBS)))
	$(proofs_check)

# the same on the last runs
proofs-check:
	$(proofs_check)

# the verdict lines beside each job
proofs-record:
	@for job in $(PROOF_JOBS); do test -f $(PROOFS)/$$job/report.txt || { echo "proofs-record: no run of $$job"; exit 1; }; \
	    cp $(PROOFS)/$$job/report.txt tools/proofs/$$job/report.txt; done
