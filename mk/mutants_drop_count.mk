# hand-made mutants of DROP_COUNT's saturation term (release 2.1), which the bench's saturation run
# must catch while the unmutated copy passes it, on the shipped sources at the 1.2 GHz grade's period
MUTANTS_CASES     := tests/cases/drop_count_mutants
MUTANTS_NAMES     := $(basename $(notdir $(wildcard $(MUTANTS_CASES)/*.patch)))
MUTANTS_COPIES    := unmutated $(MUTANTS_NAMES)
MUTANTS_SOURCE    := build/$(DESIGN)_shipped/src
MUTANTS_OUT       := build/change_mutants
MUTANTS_DESIGN    := designs/$(DESIGN)_1200.json
MUTANTS_PLUSARGS  := +test=capacity +seed=3 +saturate +copies
MUTANTS_JOBS      ?= 4
MUTANTS_TIMEOUT_S ?= 120

.PHONY: change-mutants

# sources relative to a copy, with the macros' models and a model of the clock gate cell, of
# which the kit has Liberty only
MUTANTS_LISTED := $(shell python3 -c 'import json; d = json.load(open("$(MUTANTS_DESIGN)")); \
                      print(" ".join(d["bench"]["files"] + d["files"]))' 2>/dev/null)
MUTANTS_FILES  := models/hj_macro_trace.sv models/fakeram_256x64.v models/fakeram7_256x32.v \
                  models/fakeregfile_128x64.v $(abspath tests/cases/drop_count_mutants/icg_cell.v) \
                  $(patsubst $(MUTANTS_SOURCE)/%,%,$(MUTANTS_LISTED))
MUTANTS_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(MUTANTS_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)

# build and run, one thread each
MUTANTS_BUILD = $(SIM_BUILD) --top-module hj_slice_tb
MUTANTS_RUN   = +verilator+seed+1 $(MUTANTS_PLUSARGS) +period_ns=$(MUTANTS_PERIOD)

# one copy and its verdict line
# The bench reports a failure in its output, so its last BENCH line is read. A time-out, a crash, a failed
# assertion or a missing BENCH line is an error of the test and never counts as a catch.
$(MUTANTS_OUT)/%/verdict: $(MUTANTS_SOURCE)/stamp FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(MUTANTS_SOURCE)/rtl $(MUTANTS_SOURCE)/tb $(MUTANTS_SOURCE)/models $(@D)/
	@cd $(@D) && if [ "$*" = unmutated ]; then passed=passes failed=fails; else passed=survived failed=caught; \
	    patch -p1 --no-backup-if-mismatch < $(abspath $(MUTANTS_CASES))/$*.patch > patch.log 2>&1 || \
	    { echo "error (the patch does not apply)" > verdict; exit 0; }; fi; \
	if ! $(MUTANTS_BUILD) $(MUTANTS_FILES) > build.log 2>&1 || [ ! -x obj/bench ]; then \
	    echo "error (the build failed)" > verdict; exit 0; fi; \
	start=$$(date +%s.%N); \
	(cd $(CURDIR) && timeout -k 10 $(MUTANTS_TIMEOUT_S) $(@D)/obj/bench $(MUTANTS_RUN)) > run.log 2>&1; status=$$?; \
	seconds=$$(awk -v end=$$(date +%s.%N) -v start=$$start 'BEGIN { print end - start }'); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' run.log | tail -1); \
	errors=$$(sed -n 's/^summary: .*, \([0-9]*\) errors,.*/\1 errors/p' run.log | tail -1); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then verdict="error (timed out after $(MUTANTS_TIMEOUT_S) s)"; \
	elif [ $$status -ne 0 ]; then verdict="error (exit $$status, $${last:-no BENCH line})"; \
	elif [ -z "$$last" ]; then verdict="error (no BENCH line)"; \
	elif [ "$$last" = "BENCH FAIL" ]; then verdict="$$failed ($$last, $$errors)"; \
	else verdict="$$passed ($$last)"; fi; \
	printf '%s, %.1f s\n' "$$verdict" $$seconds > verdict

# all copies, MUTANTS_JOBS at once
change-mutants: $(MUTANTS_SOURCE)/stamp
	@test -n "$(MUTANTS_NAMES)" || { echo "change-mutants: no mutant in $(MUTANTS_CASES)"; exit 1; }
	@test -n "$(MUTANTS_PERIOD)" || { echo "change-mutants: no clock period in $(MUTANTS_DESIGN)"; exit 1; }
	@mkdir -p $(MUTANTS_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(MUTANTS_JOBS) \
	    $(addprefix $(MUTANTS_OUT)/,$(addsuffix /verdict,$(MUTANTS_COPIES))) || true; \
	caught=0; status=0; \
	for copy in $(MUTANTS_COPIES); do \
	    verdict=$$(cat $(MUTANTS_OUT)/$$copy/verdict 2>/dev/null || echo "error (no verdict)"); \
	    printf 'change-mutants: %-12s %s\n' $$copy "$$verdict"; \
	    case "$$copy:$$verdict" in \
	        unmutated:passes*) ;; \
	        unmutated:*) status=1 ;; \
	        *:caught*) caught=$$((caught + 1)) ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	unmutated=$$(cut -d' ' -f1 $(MUTANTS_OUT)/unmutated/verdict 2>/dev/null); \
	echo "change-mutants: $$caught of $(words $(MUTANTS_NAMES)) mutants caught, unmutated copy $${unmutated:-error}," \
	    "$$(( $$(date +%s) - start )) s: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
