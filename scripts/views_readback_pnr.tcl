set design hj_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/views-work"}]/readback
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "tt"}]
set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/$design.lef"}]

# a chip with the kit's nine metals and the block as its one macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef
read_liberty $views/${design}_${corner}_func.lib
read_verilog $work/wrapper.v
link_design ${design}_wrapper

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
set instance [$block findInst u_slice]
if {$master eq "NULL" || $instance eq "NULL"} { error "views_readback_pnr: no $design macro in the wrapper" }
set signal_pins 0
set supply_pins 0
set unmodelled {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} { incr supply_pins; continue }
    incr signal_pins
    if {[get_lib_pins -quiet $design/[$term getName]] eq ""} { lappend unmodelled [$term getName] }
}
puts [format "views_readback_pnr: %s is a %s of %.3f x %.3f um with %d signal and %d supply pins, %d without a Liberty pin" \
          $design [$master getType] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
          $signal_pins $supply_pins [llength $unmodelled]]
set terms [lmap term [$master getMTerms] { $term getName }]
set unplaced {}
foreach pin [get_lib_pins $design/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name ni $terms && ![llength [lsearch -all -glob $terms "$name\\\[*"]]} { lappend unplaced $name }
}
if {[llength $unmodelled] || [llength $unplaced]} {
    error "views_readback_pnr: LEF pins without Liberty: [lrange $unmodelled 0 9], Liberty pins without LEF: [lrange $unplaced 0 9]"
}

# The block goes 24 um in from the die's corner, on the tracks of M4 to M8.
set margin 24.0
set width [expr {double([$master getWidth]) / $dbu + 2 * $margin}]
set height [expr {double([$master getHeight]) / $dbu + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 2 2 [expr {$width - 2}] [expr {$height - 2}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# chip grid: a rail of each net every 40 um on M8 over the block's feed rows, the first VDD row
# 22.16 um above the block's origin, joined to the block's M7 supply pins
set feed_row 22.16
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
add_pdn_stripe -grid chip -layer M8 -width 0.8 -pitch 40.0 -spacing 19.2 -offset [expr {$margin + $feed_row - $core_bottom}] \
    -starts_with POWER
define_pdn_grid -name block -macro -instances u_slice -voltage_domains CORE
add_pdn_connect -grid block -layers {M7 M8}
pdngen

set joins {}
set faults 0
foreach net {VDD VSS} {
    set vias 0
    set places {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getTechVia]
            if {$via eq "NULL"} { set via [$wire getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M7" || [[$via getTopLayer] getName] ne "M8"} continue
            incr vias
            lappend places [format "(%.3f, %.3f)" [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu - $margin}] \
                                [expr {double([$wire yMin] + [$wire yMax]) / 2 / $dbu - $margin}]]
        }
    }
    lappend joins "$net $vias"
    if {!$vias} { set faults 1 }
    puts "views_readback_pnr: $net vias, from the block's origin, at [join [lsort -unique $places] {, }]"
}
puts "views_readback_pnr: M7 to M8 vias onto the block's supply pins: [join $joins {, }]"

# every signal of the block routed to a pin of the chip
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
detailed_route -output_drc $work/pnr_drc.rpt -droute_end_iter 20 -verbose 0
set violations [detailed_route_num_drvs]
set routed 0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    incr nets
    if {[$net getWire] ne "NULL"} { incr routed }
}
write_def $work/pnr.def
puts "views_readback_pnr: $routed of $nets signal nets to the block routed, $violations routing violations left"
if {$faults || $routed != $nets || $violations} { exit 1 }
