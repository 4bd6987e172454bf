# Settings of the 1.2 GHz speed grade (make GRADE=1200 ...): the shipped function implemented
# afresh, from synthesis to GDS, at a core period of 833 ps, in the outline, pins and macro places
# of release 1.1. Everything not set here is flow/config.mk's.
GRADE_NAME := $(DESIGN)_1200
BUILD      := build/$(GRADE_NAME)

# sources: the frozen RTL with the status copy, DROP_COUNT and register reset changes, as make
# shipped-source writes them
RTL_FILES  := $(addprefix build/$(DESIGN)_shipped/src/,$(FROZEN_RTL))

# the figures that the constraints take per grade, in ps (signoff/hj_slice_1200.toml gives its
# modes the same): core period, tuple and match budgets (65% and 45% of the period), the crossings'
# bound of one core period, and the slew limit on every clock path
export CORE_PERIOD_PS     = 833
export TUPLE_BUDGET_PS    = 542
export MATCH_BUDGET_PS    = 373
export CROSSING_BOUND_PS  = 833
export CLOCK_PATH_SLEW_PS = 60

# clock trees: double spacing on the upper half of the levels, the trunks
export CTS_NDR            = half

# floorplan: an M5 keepout inside the register files' pin edges, which the first routes of the
# grade's netlist broke at these pins (run record First placement of the 1.2 GHz grade)
export REGFILE_PIN_KEEPOUT = 0.2

# floorplan: the pins of release 1.1, which are those of release 1.0's floorplan, since the status
# copy change moved none (its sign-off's frozen table keeps them)
export PIN_SOURCE_DEF     = $(RELEASE)/floorplan/$(DESIGN).def

$(PIN_SOURCE_DEF):
	@echo "grade: no $@, which 'make floorplan' writes for the released design"; exit 1

# placement: spare groups for metal-only changes, about 2.5% of the placed cells (plan section
# Spare cells)
export SPARE_GROUPS       = 30

# views: parasitics extracted through the seven-metal technology LEF, as sign-off reads the grade
VIEWS_TECH_LEF := $(STACK)/asap7_tech_m7.lef

# the stages, not the pin source above, are what make builds by default
.DEFAULT_GOAL := all
