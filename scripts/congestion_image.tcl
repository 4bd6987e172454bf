foreach name {CONGESTION_DEF CONGESTION_OUT ROUTE_ADJUSTMENTS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "congestion_image: env($name) is not set" }
}
# Display controls take effect only in the GUI, which runs offscreen with QT_QPA_PLATFORM=offscreen.
if {![gui::enabled]} { error "congestion_image: run by openroad -gui" }
set def $::env(CONGESTION_DEF)
set out $::env(CONGESTION_OUT)
set shown_layers {}
if {[info exists ::env(CONGESTION_LAYERS)]} {
    set shown_layers [regexp -all -inline {[^\s,]+} $::env(CONGESTION_LAYERS)]
}
if {[string tolower [file extension $out]] ne ".png"} { error "congestion_image: $out is not a .png path" }

# inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list build/platform/asap7_tech_m7.lef]
foreach vt {L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend lefs $platform/lef/$cell.lef
}

# The router finds the clock nets, which keep to M4-M7, through the timing graph, so one corner of
# the libraries and the functional constraints are read as well.
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        if {![llength $found]} { error "congestion_image: no $group $vt library at the slow corner in $platform" }
        lappend libraries {*}$found
    }
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend libraries $platform/lib/NLDM/$cell.lib
}
set constraints constraints/hj_slice.func.sdc
foreach file [concat $lefs $libraries [list $constraints $def build/platform/fastroute.tcl]] {
    if {![file readable $file]} { error "congestion_image: cannot read $file" }
}

file mkdir [file dirname $out]
file delete $out

set_thread_count 4
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def
read_sdc $constraints
foreach layer $shown_layers {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} { error "congestion_image: no layer $layer" }
}

# global route, as the route stage runs it
source build/platform/fastroute.tcl
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
# The route stage stops on overflow that the extra rounds leave. Here that error alone is caught,
# since the picture is wanted most for such an outline.
if {[catch {global_route -congestion_iterations 100 -verbose} message]} {
    if {![regexp -nocase {congestion|overflow} $message]} { error $message }
    puts "congestion_image: global route ended with overflow, which stops the route stage ($message)"
} else {
    puts "congestion_image: global route ended without overflow"
}

# view
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer $shown_layers {
    gui::set_display_controls "Layers/$layer" visible true
}
if {[llength $shown_layers]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true

# heat map
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing DisplayMin 0
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
puts "congestion_image: colour scale from blue at 0% to red at 100% of the tracks of a gcell, all layers\
      and directions, where tracks taken by global routes and tracks blocked by macros, the grid and\
      the layer adjustments count alike; a gcell above 100% is drawn as one at 100%"

# picture
# The view is fitted first, since offscreen it has no size until then and save_image writes
# nothing. The area reaches past the east edge of the die to leave room for the legend.
gui::fit
set die [[ord::get_db_block] getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]
set margin [expr {0.14 * ($right - $left)}]
close [file tempfile ppm /tmp/congestion.ppm]
save_image -area [list $left $bottom [expr {$right + $margin}] $top] -width 1000 $ppm
if {![file exists $ppm] || [file size $ppm] == 0} {
    file delete $ppm
    error "congestion_image: save_image wrote no picture"
}

# palette
# A true-colour PNG from save_image takes over a megabyte, since every gcell has a shade of its
# own. The view is saved as PPM instead and written here as a PNG of 216 colours, with 6 levels
# for each of red, green and blue.
proc png_chunk {kind body} {
    return [binary format I [string length $body]]$kind$body[binary format I [zlib crc32 $kind$body]]
}

set channel [open $ppm rb]
set data [read $channel]
close $channel
file delete $ppm
if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header columns rows]} { error "congestion_image: picture not in PPM form" }

set level {}
for {set value 0} {$value < 256} {incr value} {
    lappend level [expr {($value * 5 + 127) / 255}]
}
set palette ""
for {set red 0} {$red < 6} {incr red} {
    for {set green 0} {$green < 6} {incr green} {
        for {set blue 0} {$blue < 6} {incr blue} {
            append palette [binary format ccc [expr {$red * 51}] [expr {$green * 51}] [expr {$blue * 51}]]
        }
    }
}
set stride [expr {3 * $columns}]
set offset [string length $header]
set lines ""
for {set row 0} {$row < $rows} {incr row} {
    binary scan $data @[expr {$offset + $row * $stride}]cu$stride values
    set indices {}
    foreach {red green blue} $values {
        lappend indices [expr {36 * [lindex $level $red] + 6 * [lindex $level $green] + [lindex $level $blue]}]
    }
    append lines \0 [binary format c* $indices]
}

set channel [open $out wb]
puts -nonewline $channel "\x89PNG\r\n\x1a\n"
puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $columns $rows 8 3 0 0 0]]
puts -nonewline $channel [png_chunk PLTE $palette]
puts -nonewline $channel [png_chunk IDAT [zlib compress $lines 9]]
puts -nonewline $channel [png_chunk IEND ""]
close $channel
if {![file exists $out] || [file size $out] == 0} { error "congestion_image: no picture written to $out" }
puts "congestion_image: $out, $columns x $rows pixels, [file size $out] bytes"
