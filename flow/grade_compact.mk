# Settings of the compact derivative (make GRADE=compact ...): the shipped function implemented
# afresh from synthesis to GDS at release 1.1's 938 ps on a smaller outline (plan section Compact
# derivative). Everything not set here is flow/config.mk's.
GRADE_NAME := $(DESIGN)_compact
BUILD      := build/$(GRADE_NAME)

# sources: the frozen RTL with the status copy, DROP_COUNT and register reset changes, as make
# shipped-source writes them
RTL_FILES  := $(addprefix build/$(DESIGN)_shipped/src/,$(FROZEN_RTL))

# release 1.1's figures in ps, which the constraints read: core period, tuple and match budgets,
# and the crossings' bound of one core period
export CORE_PERIOD_PS     = 938
export TUPLE_BUDGET_PS    = 610
export MATCH_BUDGET_PS    = 420
export CROSSING_BOUND_PS  = 938

# floorplan: 3,609 sites by 511 rows, a die of 199.206 x 142.290 um (28,345 um2, 1.4:1), the smallest
# of the outlines tried that closes (run record Floorplan study of the compact derivative), and
# the start that it gives
export CORE_WIDTH         = 194.886
export CORE_HEIGHT        = 137.970
export START_UTILIZATION  = 63
export REGFILE_PIN_KEEPOUT = 0.2

# pins: release 1.1's order along each edge; only about 5 um of the south edge remain west of the
# bucket store, so the APB, pclk, presetn and scan pins may stand anywhere west of clk and rst_n
export PIN_ORDER_DEF      = build/$(DESIGN)_eco/layout/$(DESIGN).def
export APB_PINS_WEST_OF   = clock_pins

$(PIN_ORDER_DEF):
	@echo "compact: no $@, which 'make eco-layout' writes for release 1.1"; exit 1

# power grid: 44 feed points on the smaller core, since 35 at a 36 um pitch left the drop over the
# 2.5% per rail that the block is given (run record Grid and drop of the compact derivative); at
# this pitch each feed row has room for two more M6 straps on each side, not three
export POWER_FEED_PITCH   = 34.02
export FEED_ROW_STRAPS    = 2

# clock trees: double spacing on the upper half of the levels, the trunks
export CTS_NDR            = half

# placement: spare groups for metal-only changes, as release 2.1's base
export SPARE_GROUPS       = 30
# legalization pushed groups a row over the edges of channels on this outline (run record
# Floorplan study of the compact derivative), so they are fixed at their places first
export SPARE_FIX_PLACES   = 1

# views: parasitics extracted through the seven-metal technology LEF, as sign-off reads the level
VIEWS_TECH_LEF := $(STACK)/asap7_tech_m7.lef

.DEFAULT_GOAL := all
