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

# PIN_SOURCE_DEF names a layout whose pins are copied shape for shape, so that a speed grade keeps
# the pins of the released block; by default the pins are placed here.
if {![info exists ::env(PIN_SOURCE_DEF)] || $::env(PIN_SOURCE_DEF) eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
    set source_def $::env(PIN_SOURCE_DEF)
    set channel [open $source_def]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text - units] || $units != [$block getDefUnits]} {
        error "pins: $source_def has no DEF units equal to the block's"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} { error "pins: no PINS section in $source_def" }

    set copied 0
    foreach entry [split $section ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        # supply pins come with the grid
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ PLACED \( (-?\d+) (-?\d+) \) N$} \
                 [join $entry " "] - name layer_name x1 y1 x2 y2 x y] || [regexp -all {\+ LAYER} $entry] != 1} {
            error "pins: cannot read the pin '$entry' of $source_def"
        }
        set bterm [$block findBTerm $name]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} { error "pins: $name on $layer_name of $source_def is not in this design" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    set terms 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr terms }
    }
    if {$copied != $terms} { error "pins: $copied pins copied from $source_def, and the design has $terms signal pins" }
    puts "pins: $copied pins copied from $source_def"
}
