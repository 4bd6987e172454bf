# release 3.0: the compact derivative, release 2.1's function on a smaller outline (make GRADE=compact)
# The frozen sources stay as they are; release 1.1's and release 2.1's patches are applied to a copy
# in the derivative's own build folder, which every other level leaves alone.
COMPACT         := build/$(DESIGN)_compact
COMPACT_SOURCE  := $(COMPACT)/src
COMPACT_PATCHES := $(ECO_PATCHES) $(CHANGE_PATCHES)
COMPACT_RTL     := $(addprefix $(COMPACT_SOURCE)/,$(FROZEN_RTL))

.PHONY: compact-source

$(COMPACT_SOURCE)/inputs.sha256: $(FROZEN_RTL) $(wildcard tb/*) $(wildcard models/*) $(COMPACT_PATCHES) \
                                 $(BENCH_PATCHES) $(BENCH_INCLUDES) FORCE
	$(sums)

$(COMPACT_SOURCE)/stamp: $(COMPACT_SOURCE)/inputs.sha256
	rm -rf $(COMPACT_SOURCE)/rtl $(COMPACT_SOURCE)/tb $(COMPACT_SOURCE)/models
	cp -r rtl tb models $(COMPACT_SOURCE)/
	for patch in $(COMPACT_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(COMPACT_SOURCE) < $$patch || exit 1; done
	$(call bench_apply,$(COMPACT_SOURCE))
	@touch $@

compact-source: $(COMPACT_SOURCE)/stamp

$(COMPACT_RTL): $(COMPACT_SOURCE)/stamp
	@test -f $@
