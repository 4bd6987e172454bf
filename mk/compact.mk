# the sources of the shipped layouts of release 4.0 (make shipped-source): the frozen RTL with the
# status copy, DROP_COUNT and register reset changes, and the testbench with every check. The
# frozen sources stay as they are; the patches are applied to a copy in a folder of its own, which
# the 1.066 GHz layout, the 1.2 GHz grade and the compact derivative read.
SHIPPED         := build/$(DESIGN)_shipped
SHIPPED_SOURCE  := $(SHIPPED)/src
RESET_PATCHES   := $(sort $(wildcard eco/register_reset/*.patch))
RESET_INCLUDES  := $(sort $(wildcard eco/register_reset/*.svh))
SHIPPED_PATCHES := $(ECO_PATCHES) $(CHANGE_PATCHES)
SHIPPED_RTL     := $(addprefix $(SHIPPED_SOURCE)/,$(FROZEN_RTL))

# the derivative's make targets and variables name the same copy
COMPACT_SOURCE  := $(SHIPPED_SOURCE)
COMPACT_RTL     := $(SHIPPED_RTL)

.PHONY: shipped-source compact-source

# the register reset change's testbench patch hooks its checks in beside those of release 3.2, so
# it goes on after them
$(SHIPPED_SOURCE)/inputs.sha256: $(FROZEN_RTL) $(wildcard tb/*) $(wildcard models/*) $(SHIPPED_PATCHES) \
                                 $(BENCH_PATCHES) $(BENCH_INCLUDES) $(RESET_PATCHES) $(RESET_INCLUDES) FORCE
	$(sums)

$(SHIPPED_SOURCE)/stamp: $(SHIPPED_SOURCE)/inputs.sha256
	rm -rf $(SHIPPED_SOURCE)/rtl $(SHIPPED_SOURCE)/tb $(SHIPPED_SOURCE)/models
	cp -r rtl tb models $(SHIPPED_SOURCE)/
	for patch in $(SHIPPED_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(SHIPPED_SOURCE) < $$patch || exit 1; done
	$(call bench_apply,$(SHIPPED_SOURCE))
	for patch in $(RESET_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(SHIPPED_SOURCE) < $$patch || exit 1; done
	$(if $(RESET_INCLUDES),cp $(RESET_INCLUDES) $(SHIPPED_SOURCE)/tb/)
	@touch $@

shipped-source: $(SHIPPED_SOURCE)/stamp

compact-source: shipped-source

$(SHIPPED_RTL): $(SHIPPED_SOURCE)/stamp
	@test -f $@
