# floorplan
# The outline was derived from the first synthesis at 52% utilization and an aspect of 1.4, and
# is fixed for chip integration: core in um, on whole sites and rows, and a margin of rows.
export CORE_WIDTH             = 213.570
export CORE_HEIGHT            = 152.550
export CORE_MARGIN_ROWS       = 8
export MACRO_CHANNEL          = 14.0
export MACRO_HALO             = 1.0
# share of a bucket channel that global placement may fill, in percent
export BUCKET_CHANNEL_DENSITY = 35
# width of the M5 keepout inside each register file's pin edge, in um, 0 for none
export REGFILE_PIN_KEEPOUT    = 0
# starting utilization that the floorplan check holds, in percent within 2 points
export START_UTILIZATION      = 52
# where the APB, pclk, presetn and scan pins stand on the south edge: west of the bucket store
# (bucket_store) or anywhere west of the clk and rst_n pins (clock_pins)
export APB_PINS_WEST_OF       = bucket_store
# a layout whose pins give the order along each edge, which the pin script keeps on a new outline
# and the floorplan check holds; empty for none
export PIN_ORDER_DEF          =

# power grid: distance between feed points of one rail, in um, along both axes
export POWER_FEED_PITCH       = 40.0
# M6 straps on each side of a feed row, beside its own
export FEED_ROW_STRAPS        = 3

# placement
export PLACE_DENSITY          = 0.60
# spare groups for metal-only changes (flow/spares.tcl), 0 for none
export SPARE_GROUPS           = 0
# spare groups fixed at their places before legalization (1) or legalized with the cells (0)
export SPARE_FIX_PLACES       = 0

# clock tree and repair, times in ps
export CTS_MAX_SKEW           = 25
export CTS_MAX_SLEW           = 60
# non-default rule on the clock nets: none, root_only, half or full (flow/clock.tcl)
export CTS_NDR                = none
export HOLD_MARGIN            = 15

# routing: global routing capacity taken off each layer, and the least setup slack, in ps, from
# which detailed routing starts
export ROUTE_ADJUSTMENTS      = M2-M5 0.28 M6-M7 0.25
export ROUTE_SETUP_FLOOR      = -20

# last fixes on the routed design, in ps
export ECO_HOLD_MARGIN        = 5
# rounds that route the nets still in violation again, first of all
export ECO_ROUTE_ROUNDS       = 2
