# floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT      = 1.4
export MACRO_CHANNEL    = 14.0
export MACRO_HALO       = 1.0

# placement
export PLACE_DENSITY    = 0.60
