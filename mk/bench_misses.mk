# listed misses of the testbench: checks that fail on the design as it is, each in a run of its
# own outside sign-off's bench, on the derivative's patched copy. The target passes while each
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

.PHONY: bench-misses

bench-misses: compact-source
	@test -n "$(MISSES_PERIOD)" || { echo "bench-misses: no clock period in $(MISSES_DESIGN)"; exit 1; }
	@rm -rf $(MISSES_OUT) && mkdir -p $(MISSES_OUT)
	@cd $(MISSES_OUT) && $(SIM_BUILD) --top-module hj_slice_tb -I$(CURDIR)/$(COMPACT_SOURCE)/tb \
	    $(addprefix $(CURDIR)/,$(MISSES_FILES)) > build.log 2>&1 || { tail -5 build.log; exit 1; }
	@timeout -k 10 $(MISSES_TIMEOUT_S) $(MISSES_OUT)/obj/bench +verilator+seed+1 $(MISS_PROBE_COUNT_RUN) \
	    +period_ns=$(MISSES_PERIOD) > $(MISSES_OUT)/probe_count_at_port.log 2>&1; status=$$?; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $(MISSES_OUT)/probe_count_at_port.log | tail -1); \
	    errors=$$(grep -c '^ERROR ' $(MISSES_OUT)/probe_count_at_port.log); \
	    if [ "$$last" = "BENCH FAIL" ] && [ "$$errors" = 1 ] && \
	        grep -qF '$(MISS_PROBE_COUNT_LINE)' $(MISSES_OUT)/probe_count_at_port.log; then \
	        echo "bench-misses: probe_count_at_port fails as listed: $$(grep -F 'PROBE_COUNT before the sweep' $(MISSES_OUT)/probe_count_at_port.log | head -1)"; \
	    else echo "bench-misses: probe_count_at_port did not fail as listed (exit $$status, $${last:-no BENCH line}, $$errors errors)"; \
	        tail -5 $(MISSES_OUT)/probe_count_at_port.log; exit 1; fi
