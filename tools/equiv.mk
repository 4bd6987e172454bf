# eqcheck refuses a path through a symbolic link and inputs in its own folder, so FOLDER is a real
# path and the inputs go in FOLDER/inputs.
EQUIV_MACROS   := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
EQUIV_LIBS     := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                      $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
                  $(foreach macro,$(EQUIV_MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
EQUIV_CLOCKS   ?= clk pclk
EQUIV_BUDGET_S ?= 1800

# $(call EQUIV_REFERENCE,FOLDER,TOP,RTL_FILES)
EQUIV_REFERENCE = gatesyn ref --top $(2) --threads $(CHECK_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
                  $(addprefix --blackbox ,$(EQUIV_MACROS)) --remove-port scan_out \
                  --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v $(3)

# $(call EQUIV_JOB,FOLDER,TOP)
EQUIV_JOB = sh tools/equiv_job.sh $(1) $(2) "$(EQUIV_CLOCKS)" $(EQUIV_BUDGET_S) $(CHECK_THREADS) $(EQUIV_LIBS) > $(1)/job.yaml

# $(call EQUIV_PROVE,FOLDER); exit 0 is a proof, 1 a difference, 2 no answer within the budget
EQUIV_PROVE = cd $(1) && timeout $$(( $(EQUIV_BUDGET_S) + 300 )) eqcheck --config job.yaml

# Synthesis's stages guide the search. Without them the placed design ended with no answer after
# eight minutes; with them it is proved in seconds.
EQUIV_HINTS = $(BUILD)/synth/reports/stages

EQUIV_VERDICT = grep -h 'Verdict:' $(1)/eqcheck.log $(1)/proof.out 2>/dev/null | tail -1 | sed 's/^.*\] //'
