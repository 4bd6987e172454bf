add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The feed points stand on a square lattice, VDD at half a feed pitch from the core origin and VSS
# at whole pitches. With straps a seventh of the feed pitch apart, a VDD strap runs through every
# VDD feed row and column and a VSS strap through every VSS one, so each feed point sits on a
# crossing of its own net's M6 and M7 straps.
set feed_pitch $::env(POWER_FEED_PITCH)
set strap_pitch [expr {double($feed_pitch) / 7}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 stays at 0.312 um: the deck allows no M5 wider than 0.48 um, and pdngen silently leaves out
# the via stacks from the M2 rails to a strap of 0.408 um.
foreach {layer width} {M5 0.312 M6 0.288 M7 0.544} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$strap_pitch / 2 - $width}] \
        -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -starts_with POWER
}

# feed rows
# Three more M6 straps on each side of every feed row spread a feed point's current along the row
# before it turns into the M7 and M5 straps. pdngen silently drops a strap that stands less than
# 0.144 um from another on its layer, so these stand 0.16 um apart.
# Below a feed pitch of about 37 um the outer pair falls within 0.144 um of the other net's core
# straps, so FEED_ROW_STRAPS gives the straps on each side that the pitch leaves room for.
set row_step 0.704
set sides {}
for {set side 1} {$side <= $::env(FEED_ROW_STRAPS)} {incr side} {
    set sides [concat [expr {-$side}] $sides $side]
}
foreach {net first_row} [list VDD [expr {$feed_pitch / 2}] VSS $feed_pitch] {
    foreach side $sides {
        add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch $feed_pitch \
            -offset [expr {$first_row + $side * $row_step}] -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 are spread to a 78 nm pitch, since the default array breaks V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macros
# The core's M5 straps cross the macros' M4 supply rails and take vias down to them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
