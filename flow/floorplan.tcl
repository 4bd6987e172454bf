source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# macros by name
# Each wrapper holds one macro, u_ram, so a macro is known by its wrapper's instance name.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^\\?(u_\w+)[./]u_ram$} [$inst getName] -> wrapper]} {
        error "floorplan: macro [$inst getName] is not a wrapper's u_ram"
    }
    dict set macros $wrapper $inst
}

proc macro_width {wrapper} {
    global macros dbu
    expr {double([[[dict get $macros $wrapper] getMaster] getWidth]) / $dbu}
}

proc macro_height {wrapper} {
    global macros dbu
    expr {double([[[dict get $macros $wrapper] getMaster] getHeight]) / $dbu}
}

# M4 tracks are 48 nm apart, and the pins of every macro lie on that pitch from its origin.
proc on_track {value} {
    expr {0.048 * round($value / 0.048)}
}

# Pairs face each other across a channel: the west macro is mirrored so that its pins, which
# the LEF puts on the west edge, face east. Pairs stand side by side along their pin-free edges,
# at least 72 nm apart, the spacing that wide M4 needs, since the macros' M4 obstructions reach
# their edges.
# The east macro stands 24 nm off the grid, so that its pins fall between two M5 tracks as those
# of the mirrored macro do. With an M5 track through them, the register files' pins, 144 nm apart,
# drew their vias onto that one track and left the router with spacing violations at the edge.
set channel $::env(MACRO_CHANNEL)
proc pair_boxes {pairs x y} {
    global channel macros
    set boxes {}
    foreach pair $pairs {
        lassign $pair west east
        foreach wrapper $pair {
            if {![dict exists $macros $wrapper]} { error "floorplan: no macro in $wrapper" }
        }
        set west_x [on_track $x]
        set east_x [expr {[on_track [expr {$west_x + [macro_width $west] + $channel}]] + 0.024}]
        lappend boxes [list $west_x [expr {$west_x + [macro_width $west]}] $east_x [expr {$east_x + [macro_width $east]}] \
                           $y [expr {$y + [macro_height $west]}]]
        set x [expr {0.048 * ceil(($east_x + [macro_width $east] + 0.072) / 0.048)}]
    }
    return $boxes
}

proc place_pairs {pairs x y} {
    global macros
    set boxes [pair_boxes $pairs $x $y]
    foreach pair $pairs box $boxes {
        lassign $pair west east
        place_macro -macro_name [[dict get $macros $west] getName] -location [list [lindex $box 0] $y] -orientation MY -exact
        place_macro -macro_name [[dict get $macros $east] getName] -location [list [lindex $box 2] $y] -orientation R0 -exact
    }
    return $boxes
}

proc row_width {pairs} {
    lindex [pair_boxes $pairs 0.0 0.0] end 3
}

# north row: chain store
set north_pairs {
    {u_chain_bank0 u_chain_bank1} {u_chain_bank2 u_chain_bank3}
    {u_chain_bank4 u_chain_bank5} {u_chain_bank6 u_chain_bank7}
}
set north_width [row_width $north_pairs]

# band pairs, west to east: overflow, next pointers, descriptors
# The pointer pair's channel lies under the centre of the chain store, so the relinker's walk
# loop reaches all ten of its macros from there. The overflow pair stands one channel west of
# it, with the late-insert logic in between, and the descriptor pairs stand beside it on the east.
set overflow_pairs {{u_ovf_entry u_ovf_next}}
set pointer_pairs {{u_chain_next_lo u_chain_next_hi}}
set descriptor_pairs {{u_desc_bank0 u_desc_bank1} {u_desc_bank2 u_desc_bank3}}
set band_west [expr {$channel / 2 + [macro_width u_chain_next_lo] + $channel + [row_width $overflow_pairs]}]
set band_east [expr {$channel / 2 + [macro_width u_chain_next_hi] + 0.072 + [row_width $descriptor_pairs]}]

# core and die, fixed at RTL freeze for chip integration
# Flops count at the area of their scan twins, which they become below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set master [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set least_width [expr {max($north_width + 2.0, 2 * (max($band_west, $band_east) + $channel))}]
if {$core_width < $least_width} {
    error [format "floorplan: the macro rows need %.2f um, more than the core's %.2f um" $least_width $core_width]
}
set margin [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% before taps" \
          $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $stack/make_tracks.tcl

scan_swap

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# north row, centred
set north_y [expr {0.048 * floor(($core_top - [macro_height u_chain_bank0]) / 0.048)}]
set north_x [expr {$core_left + ($core_width - $north_width) / 2}]
set north_channels [place_pairs $north_pairs $north_x $north_y]

# south row: bucket store, east-aligned
set south_pairs {
    {u_bucket_bank0 u_bucket_bank1} {u_bucket_bank2 u_bucket_bank3}
    {u_bucket_bank4 u_bucket_bank5} {u_bucket_bank6 u_bucket_bank7}
}
set south_y [expr {0.048 * ceil($core_bottom / 0.048)}]
set south_x [expr {0.048 * floor(($core_right - [row_width $south_pairs]) / 0.048 - 1)}]
set south_channels [place_pairs $south_pairs $south_x $south_y]

# band, top-aligned under the north row across both halos
set halo $::env(MACRO_HALO)
set north_middle [expr {$north_x + $north_width / 2}]
set pointer_x [expr {$north_middle - $channel / 2 - [macro_width u_chain_next_lo]}]
set pointer_y [expr {0.048 * floor(($north_y - 2 * $halo - [macro_height u_chain_next_lo]) / 0.048)}]
set pointer_channels [place_pairs $pointer_pairs $pointer_x $pointer_y]
set pointer_box [lindex $pointer_channels 0]
set band_top [expr {$pointer_y + [macro_height u_chain_next_lo]}]

set descriptor_x [expr {0.048 * ceil(([lindex $pointer_box 3] + 0.072) / 0.048)}]
set descriptor_y [expr {0.048 * round(($band_top - [macro_height u_desc_bank0]) / 0.048)}]
set descriptor_channels [place_pairs $descriptor_pairs $descriptor_x $descriptor_y]

set overflow_x [expr {[lindex $pointer_box 0] - $channel - [row_width $overflow_pairs]}]
set overflow_y [expr {0.048 * round(($band_top - [macro_height u_ovf_entry]) / 0.048)}]
set overflow_channels [place_pairs $overflow_pairs $overflow_x $overflow_y]

foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}

# rows and taps
# The halo leaves 12 um of rows in each 14 um channel. Row pieces under 6 um are dropped, since
# they would hold little logic.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 6

# placement blockages
proc blockage {x1 y1 x2 y2 {soft 0} {density ""}} {
    global block dbu
    set box [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                 [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$soft} { $box setSoft }
    if {$density ne ""} { $box setMaxDensity $density }
}

# Channels that serve only pins keep global placement out, so they stay free for the macros'
# pin buffers and hold buffers, which legalization puts there later. The bucket channels take
# the key comparators and capture flops, up to a share of their area: filled freely, the channel
# of K4 and K5 reached 54% and overflowed global routing at its foot. Placement removes those
# partial blockages after global placement, since legalization takes them as hard ones.
foreach pair [concat $north_channels $pointer_channels $descriptor_channels $overflow_channels] {
    lassign $pair - west_edge east_edge - bottom top
    blockage $west_edge $bottom $east_edge $top 1
}
foreach pair $south_channels {
    lassign $pair - west_edge east_edge - bottom top
    blockage $west_edge $bottom $east_edge $top 0 $::env(BUCKET_CHANNEL_DENSITY)
}

# M5 keepout inside the register files' pin edges
# The register files' M4 supply stripes end 48 nm inside their pin edge. A router that reaches
# those pins over the macro on M5 drops its vias beside the stripes and breaks their spacing, so
# REGFILE_PIN_KEEPOUT (um, 0 for none) keeps M5 off a strip that ends 30 nm short of the pins.
set keepout $::env(REGFILE_PIN_KEEPOUT)
if {$keepout > 0} {
    set m5 [[ord::get_db_tech] findLayer M5]
    set inset [expr {round(0.030 * $dbu)}]
    set width [expr {round($keepout * $dbu)}]
    foreach inst [dict values $macros] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] in {MY R180}} {
            set x2 [expr {[$box xMax] - $inset}]
            set x1 [expr {$x2 - $width}]
        } else {
            set x1 [expr {[$box xMin] + $inset}]
            set x2 [expr {$x1 + $width}]
        }
        odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
        puts [format "floorplan: M5 keepout of %.3f um inside the pins of %s" $keepout [$inst getName]]
    }
}

source flow/pdn.tcl
source flow/pins.tcl

file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
report_design_area
