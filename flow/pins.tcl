proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# tuple input on the west edge, match output on the east
set_io_pin_constraint -pin_names [port_names s_tuple_*] -region left:*
set_io_pin_constraint -pin_names [port_names m_match_*] -region right:*

# core clock and reset in the bucket store's channel nearest the middle, under the clock tree's root
set middle [expr {($core_left + $core_right) / 2}]
set best ""
foreach pair $south_channels {
    lassign $pair - west_edge east_edge
    set distance [expr {abs(($west_edge + $east_edge) / 2 - $middle)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $west_edge $east_edge] }
}
lassign $best - clock_left clock_right
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region bottom:[expr {$clock_left + 1}]-[expr {$clock_right - 1}]

# APB and scan on the south edge, west of the bucket store
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_* scan_*}] -region bottom:[expr {$core_left + 1}]-[expr {$south_x - 1}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
