# Settings of the 1.066 GHz layout of release 4.0 (make GRADE=1066 ...): the shipped function
# implemented afresh, from synthesis to GDS, at release 1.1's 938 ps in the outline, pins and macro
# places of release 1.1. Everything not set here is flow/config.mk's.
GRADE_NAME := $(DESIGN)_1066
BUILD      := build/$(GRADE_NAME)

# sources: the frozen RTL with the status copy, DROP_COUNT and register reset changes, as make
# shipped-source writes them
RTL_FILES  := $(addprefix build/$(DESIGN)_shipped/src/,$(FROZEN_RTL))

# release 1.1's figures in ps, which the constraints read: core period, tuple and match budgets,
# and the crossings' bound of one core period; no clock-path slew limit is set
export CORE_PERIOD_PS     = 938
export TUPLE_BUDGET_PS    = 610
export MATCH_BUDGET_PS    = 420
export CROSSING_BOUND_PS  = 938

# clock trees: double spacing on the upper half of the levels, the trunks
export CTS_NDR            = half

# floorplan: the M5 keepout inside the register files' pin edges of the other levels built from
# synthesis on this outline
export REGFILE_PIN_KEEPOUT = 0.2

# floorplan: the pins of release 1.1, which are those of release 1.0's floorplan
export PIN_SOURCE_DEF     = $(RELEASE)/floorplan/$(DESIGN).def

$(PIN_SOURCE_DEF):
	@echo "grade: no $@, which 'make floorplan' writes for the released design"; exit 1

# placement: spare groups for metal-only changes, as on the other levels built from synthesis;
# legalization pushed two groups into macro channels on this netlist, so they are fixed at their
# places first, as on the compact derivative
export SPARE_GROUPS       = 30
export SPARE_FIX_PLACES   = 1

# views: parasitics extracted through the seven-metal technology LEF, as sign-off reads the level
VIEWS_TECH_LEF := $(STACK)/asap7_tech_m7.lef

.DEFAULT_GOAL := all
