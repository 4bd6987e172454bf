# release 3.2: further testbench checks on top of the locked testbench and its patches
# bench/hj_slice_tb.patch hooks them into four tests, which run them under +checks, and the
# checks themselves stand in bench/*.svh beside the testbench.
BENCH_PATCHES  := $(sort $(wildcard bench/*.patch))
BENCH_INCLUDES := $(sort $(wildcard bench/*.svh))

# $(call bench_apply,SOURCE)
bench_apply = for patch in $(BENCH_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done; \
              cp $(BENCH_INCLUDES) $(1)/tb/

# release 1.0's testbench with the same checks, on the locked files alone
BENCH_SOURCE := build/$(DESIGN)_bench/src

.PHONY: bench-source

$(BENCH_SOURCE)/inputs.sha256: $(wildcard tb/*) $(BENCH_PATCHES) $(BENCH_INCLUDES) FORCE
	$(sums)

$(BENCH_SOURCE)/stamp: $(BENCH_SOURCE)/inputs.sha256
	rm -rf $(BENCH_SOURCE)/tb
	cp -r tb $(BENCH_SOURCE)/
	$(call bench_apply,$(BENCH_SOURCE))
	@touch $@

bench-source: $(BENCH_SOURCE)/stamp
