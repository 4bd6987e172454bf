proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# signal pins and macro places of a layout: a dict of die, pins {name layer x1 y1 x2 y2 x y} and
# macros {wrapper {master x y}}
proc read_def_pins {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text - units] || $units != [$block getDefUnits]} {
        error "pins: $path has no DEF units equal to the block's"
    }
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text - die_x1 die_y1 die_x2 die_y2]} {
        error "pins: no rectangular DIEAREA in $path"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} { error "pins: no PINS section in $path" }
    set pins {}
    foreach entry [split $section ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        # supply pins come with the grid
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ PLACED \( (-?\d+) (-?\d+) \) N$} \
                 [join $entry " "] - name layer_name x1 y1 x2 y2 x y] || [regexp -all {\+ LAYER} $entry] != 1} {
            error "pins: cannot read the pin '$entry' of $path"
        }
        lappend pins [list $name $layer_name $x1 $y1 $x2 $y2 $x $y]
    }
    set macros {}
    foreach {- wrapper master x y} [regexp -all -inline {\n\s*- \\?(u_\w+)[./]u_ram (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)} $text] {
        dict set macros $wrapper [list $master $x $y]
    }
    dict create die [list $die_x1 $die_y1 $die_x2 $die_y2] pins $pins macros $macros
}

# a pin's new shape from a layout's entry, moved by dx and dy
proc make_pin {pin dx dy} {
    lassign $pin name layer_name x1 y1 x2 y2 x y
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} { error "pins: $name on $layer_name is not in this design" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
}

proc signal_terms {} {
    set terms 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr terms }
    }
    return $terms
}

# the core clock and reset stand in the bucket store's channel nearest the middle, under the clock
# tree's root
set middle [expr {($core_left + $core_right) / 2}]
set best ""
foreach pair $south_channels {
    lassign $pair - west_edge east_edge
    set distance [expr {abs(($west_edge + $east_edge) / 2 - $middle)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $west_edge $east_edge] }
}
lassign $best - clock_left clock_right

set pin_source [expr {[info exists ::env(PIN_SOURCE_DEF)] ? $::env(PIN_SOURCE_DEF) : ""}]
set pin_order [expr {[info exists ::env(PIN_ORDER_DEF)] ? $::env(PIN_ORDER_DEF) : ""}]
set block [ord::get_db_block]

if {$pin_source ne ""} {
    # PIN_SOURCE_DEF names a layout whose pins are copied shape for shape, so that a speed grade
    # keeps the pins of the released block.
    set source [read_def_pins $pin_source]
    foreach pin [dict get $source pins] { make_pin $pin 0 0 }
    set copied [llength [dict get $source pins]]
    if {$copied != [signal_terms]} { error "pins: $copied pins copied from $pin_source, and the design has [signal_terms] signal pins" }
    puts "pins: $copied pins copied from $pin_source"
} elseif {$pin_order ne ""} {
    # PIN_ORDER_DEF names a layout on another outline whose pins keep their layer, shape, spacing
    # and order along each edge here. Each edge's group moves as one, to the place that the macro
    # rows give it: the tuple and match pins keep their height against the rows, the APB and scan
    # pins their distance from the west end, and clk and rst_n go to the clock channel.
    set source [read_def_pins $pin_order]
    lassign [dict get $source die] - - source_width source_height
    set die_box [$block getDieArea]
    set width [$die_box xMax]
    set height [$die_box yMax]

    # heights of the rows' edges, in the source layout and here
    proc row_edges {macros} {
        set edges {}
        foreach {group names} {
            south {u_bucket_bank0 u_bucket_bank1 u_bucket_bank2 u_bucket_bank3 u_bucket_bank4 u_bucket_bank5 u_bucket_bank6 u_bucket_bank7}
            band {u_ovf_entry u_ovf_next u_chain_next_lo u_chain_next_hi u_desc_bank0 u_desc_bank1 u_desc_bank2 u_desc_bank3}
            north {u_chain_bank0 u_chain_bank1 u_chain_bank2 u_chain_bank3 u_chain_bank4 u_chain_bank5 u_chain_bank6 u_chain_bank7}
        } {
            set low ""
            set high ""
            foreach name $names {
                if {![dict exists $macros $name]} { error "pins: no macro $name" }
                lassign [dict get $macros $name] master_name x y
                set master [[ord::get_db] findMaster $master_name]
                set top [expr {$y + [$master getHeight]}]
                if {$low eq "" || $y < $low} { set low $y }
                if {$high eq "" || $top > $high} { set high $top }
            }
            lappend edges $low $high
        }
        return $edges
    }
    set here {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        regexp {^\\?(u_\w+)[./]u_ram$} [$inst getName] -> wrapper
        lassign [$inst getLocation] x y
        dict set here $wrapper [list [[$inst getMaster] getName] $x $y]
    }
    set old_edges [concat 0 [row_edges [dict get $source macros]] $source_height]
    set new_edges [concat 0 [row_edges $here] $height]
    proc map_height {value old new} {
        for {set i 0} {$i < [llength $old] - 1} {incr i} {
            set low [lindex $old $i]
            set high [lindex $old [expr {$i + 1}]]
            if {$value >= $low && $value <= $high} {
                set share [expr {$high > $low ? double($value - $low) / ($high - $low) : 0.0}]
                return [expr {[lindex $new $i] + $share * ([lindex $new [expr {$i + 1}]] - [lindex $new $i])}]
            }
        }
        error "pins: height $value is off the source layout"
    }

    # groups of the source's pins by edge
    set groups {west {} east {} apb {} clock {}}
    foreach pin [dict get $source pins] {
        lassign $pin name - x1 y1 x2 y2 x y
        if {$x + $x1 == 0} {
            dict lappend groups west $pin
        } elseif {$x + $x2 == $source_width} {
            dict lappend groups east $pin
        } elseif {$y + $y1 == 0 && $name in {clk rst_n}} {
            dict lappend groups clock $pin
        } elseif {$y + $y1 == 0} {
            dict lappend groups apb $pin
        } else {
            error "pins: $name of $pin_order is on none of the edges that the requirements give"
        }
    }

    set dbu [$block getDbUnitsPerMicron]
    proc span {pins index} {
        set values [lmap pin $pins { lindex $pin $index }]
        list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }
    proc on_pitch {value layer_name} {
        set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
        expr {$pitch * round(double($value) / $pitch)}
    }
    set placed 0
    foreach {group axis} {west y east y apb x clock x} {
        set pins [dict get $groups $group]
        if {![llength $pins]} { error "pins: no $group pins in $pin_order" }
        set layer_name [lindex $pins 0 1]
        lassign [span $pins [expr {$axis eq "y" ? 7 : 6}]] low high
        switch $group {
            west - east {
                set centre [expr {($low + $high) / 2.0}]
                set shift [on_pitch [expr {[map_height $centre $old_edges $new_edges] - $centre}] $layer_name]
                set low_bound [expr {round(2.0 * $dbu)}]
                set high_bound [expr {$height - round(2.0 * $dbu)}]
            }
            apb {
                set shift 0
                set low_bound [expr {round(($core_left + 1) * $dbu)}]
                set high_bound [expr {round(($clock_left - 1) * $dbu)}]
            }
            clock {
                set centre [expr {($low + $high) / 2.0}]
                set shift [on_pitch [expr {($clock_left + $clock_right) / 2 * $dbu - $centre}] $layer_name]
                set low_bound [expr {round(($clock_left + 1) * $dbu)}]
                set high_bound [expr {round(($clock_right - 1) * $dbu)}]
            }
        }
        if {$low + $shift < $low_bound} { set shift [on_pitch [expr {$low_bound - $low + [[[ord::get_db_tech] findLayer $layer_name] getPitch]}] $layer_name] }
        if {$high + $shift > $high_bound} { set shift [on_pitch [expr {$high_bound - $high}] $layer_name] }
        if {$low + $shift < $low_bound || $high + $shift > $high_bound} {
            error [format "pins: the %s pins span %.2f um, more than the %.2f um that they may take" $group \
                       [expr {double($high - $low) / $dbu}] [expr {double($high_bound - $low_bound) / $dbu}]]
        }
        set dx [expr {$group eq "east" ? $width - $source_width : 0}]
        foreach pin $pins {
            if {$axis eq "y"} { make_pin $pin $dx $shift } else { make_pin $pin $shift 0 }
            incr placed
        }
        puts [format "pins: %d %s pins from %.2f to %.2f um, moved %.3f um along the edge" [llength $pins] $group \
                  [expr {double($low + $shift) / $dbu}] [expr {double($high + $shift) / $dbu}] [expr {double($shift) / $dbu}]]
    }
    if {$placed != [signal_terms]} { error "pins: $placed pins placed from $pin_order, and the design has [signal_terms] signal pins" }
    puts "pins: $placed pins in the order of $pin_order"
} else {
    # tuple input on the west edge, match output on the east, clk and rst_n in the clock channel,
    # and APB and scan on the south edge, west of the bucket store
    set_io_pin_constraint -pin_names [port_names s_tuple_*] -region left:*
    set_io_pin_constraint -pin_names [port_names m_match_*] -region right:*
    set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region bottom:[expr {$clock_left + 1}]-[expr {$clock_right - 1}]
    set_io_pin_constraint -pin_names [port_names {pclk presetn apb_* scan_*}] -region bottom:[expr {$core_left + 1}]-[expr {$south_x - 1}]
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
