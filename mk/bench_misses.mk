# listed misses of the testbench: checks that fail on the design as it is, each in a run of its
# own outside sign-off's bench, on the shipped sources. The target passes while each
# fails as listed, and fails when one passes or fails otherwise, so that its pending row is
# revisited.
MISSES_OUT      := build/bench_misses
MISSES_DESIGN   := designs/$(DESIGN)_compact.json
MISSES_LISTED   := $(shell python3 -c 'import json; d = json.load(open("$(MISSES_DESIGN)")); \
                       print(" ".join(d["bench"]["files"] + d["files"]))' 2>/dev/null)
MISSES_FILES    := models/hj_macro_trace.sv models/fakeram_256x64.v models/fakeram7_256x32.v \
                   models/fakeregfile_128x64.v tests/cases/drop_count_mutants/icg_cell.v $(MISSES_LISTED)
MISSES_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("$(MISSES_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
MISSES_TIMEOUT_S ?= 120

# probe_count_at_port: PROBE_COUNT read while a probe waits in the input buffer behind held beats
MISS_PROBE_COUNT_RUN  := +test=chains +seed=1 +checks +counts_at_port
MISS_PROBE_COUNT_LINE := read PROBE_COUNT before the sweep (018): 00000007, expected 00000008

# probe_cycles_overflow_chain: 40 probes of a block of two entries behind an overflow chain of three
MISS_OVERFLOW_RUN     := +test=overflow +seed=2 +checks +overflow_probe_cycles
MISS_OVERFLOW_LINE    := 40 probes behind an overflow chain of 3 entries accepted over 108 cycles, limit 40

# $(call miss_run,NAME,PLUSARGS,LINE): the run must end in BENCH FAIL with LINE in its only error
define miss_run
	@timeout -k 10 $(MISSES_TIMEOUT_S) $(MISSES_OUT)/obj/bench +verilator+seed+1 $(2) \
	    +period_ns=$(MISSES_PERIOD) > $(MISSES_OUT)/$(1).log 2>&1; status=$$?; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $(MISSES_OUT)/$(1).log | tail -1); \
	    errors=$$(grep -c '^ERROR ' $(MISSES_OUT)/$(1).log); \
	    if [ "$$last" = "BENCH FAIL" ] && [ "$$errors" = 1 ] && grep -qF '$(3)' $(MISSES_OUT)/$(1).log; then \
	        echo "bench-misses: $(1) fails as listed: $$(grep -F '$(3)' $(MISSES_OUT)/$(1).log | head -1)"; \
	    else echo "bench-misses: $(1) did not fail as listed (exit $$status, $${last:-no BENCH line}, $$errors errors)"; \
	        tail -5 $(MISSES_OUT)/$(1).log; exit 1; fi
endef

.PHONY: bench-misses

bench-misses: compact-source
	@test -n "$(MISSES_PERIOD)" || { echo "bench-misses: no clock period in $(MISSES_DESIGN)"; exit 1; }
	@rm -rf $(MISSES_OUT) && mkdir -p $(MISSES_OUT)
	@cd $(MISSES_OUT) && $(SIM_BUILD) --top-module hj_slice_tb -I$(CURDIR)/$(COMPACT_SOURCE)/tb \
	    $(addprefix $(CURDIR)/,$(MISSES_FILES)) > build.log 2>&1 || { tail -5 build.log; exit 1; }
	$(call miss_run,probe_count_at_port,$(MISS_PROBE_COUNT_RUN),$(MISS_PROBE_COUNT_LINE))
	$(call miss_run,probe_cycles_overflow_chain,$(MISS_OVERFLOW_RUN),$(MISS_OVERFLOW_LINE))
