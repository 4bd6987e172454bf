proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

foreach name {GRID_DROP_DB GRID_DROP_SOURCES GRID_DROP_LIMITS GRID_DROP_FOLDER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "report_grid_drop: env($name) is not set" }
}
foreach name {GRID_DROP_SOURCES GRID_DROP_LIMITS} {
    if {![file readable $::env($name)]} { fail "report_grid_drop: no readable $::env($name) ($name)" }
}
set folder $::env(GRID_DROP_FOLDER)
file mkdir $folder
set supply [setting GRID_DROP_SUPPLY 0.63]
set activity [setting GRID_DROP_ACTIVITY 0.1]
set_thread_count 4

# lines of one table of a toml file, as {line_number text} with comments removed
proc table_lines {path table} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set current ""
    set result {}
    set number 0
    foreach line $lines {
        incr number
        regsub {#.*$} $line "" line
        if {[regexp {^\s*\[([A-Za-z0-9_.-]+)\]\s*$} $line -> name]} {
            set current [string trim $name]
            continue
        }
        if {$current eq $table && [string trim $line] ne ""} { lappend result [list $number $line] }
    }
    return $result
}

# feed points
# Each point of sources.NET stands alone, one to a line or several on a line; any other text
# inside the array stops the run, so that a point is never dropped unseen.
set number_pattern {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
set point_pattern "^\\s*,?\\s*\\\[\\s*\"(\[A-Za-z0-9_\]+)\"\\s*,\\s*($number_pattern)\\s*,\\s*($number_pattern)\\s*\\\]\\s*,?"
set sources [dict create]
set open_net ""
foreach entry [table_lines $::env(GRID_DROP_SOURCES) power] {
    lassign $entry number line
    if {$open_net eq ""} {
        if {![regexp {^\s*sources\.([A-Za-z0-9_]+)\s*=\s*\[(.*)$} $line -> open_net line]} {
            if {![regexp {^\s*[A-Za-z0-9_."-]+\s*=} $line]} {
                fail "report_grid_drop: unparsed line $number of $::env(GRID_DROP_SOURCES): [string trim $line]"
            }
            continue
        }
        if {[dict exists $sources $open_net]} { fail "report_grid_drop: sources.$open_net twice, line $number" }
        dict set sources $open_net {}
    }
    while {1} {
        if {[regexp -indices $point_pattern $line whole layer x y]} {
            dict lappend sources $open_net [list [string range $line {*}$layer] [string range $line {*}$x] [string range $line {*}$y]]
            set line [string range $line [expr {[lindex $whole 1] + 1}] end]
            continue
        }
        if {[regexp {^\s*\]\s*$} $line]} {
            set open_net ""
        } elseif {[string trim $line] ne ""} {
            fail "report_grid_drop: unparsed source line $number of $::env(GRID_DROP_SOURCES): [string trim [lindex $entry 1]]"
        }
        break
    }
}
if {$open_net ne ""} { fail "report_grid_drop: sources.$open_net is not closed in $::env(GRID_DROP_SOURCES)" }
foreach net {VDD VSS} {
    if {![dict exists $sources $net] || ![llength [dict get $sources $net]]} {
        fail "report_grid_drop: no sources.$net in the \[power\] table of $::env(GRID_DROP_SOURCES)"
    }
}

# macro figures of the limits, in mW
set macro_mw [dict create]
foreach entry [table_lines $::env(GRID_DROP_LIMITS) power] {
    lassign $entry number line
    if {[regexp "^\\s*macro_mw\\.(\[A-Za-z0-9_\]+)\\s*=\\s*($number_pattern)\\s*$" $line -> master value]} {
        dict set macro_mw $master $value
    } elseif {[regexp {^\s*macro_mw} $line]} {
        fail "report_grid_drop: unparsed macro line $number of $::env(GRID_DROP_LIMITS): [string trim $line]"
    }
}
if {![dict size $macro_mw]} { fail "report_grid_drop: no macro_mw in the \[power\] table of $::env(GRID_DROP_LIMITS)" }

if {![file readable $::env(GRID_DROP_DB)]} { fail "report_grid_drop: no readable $::env(GRID_DROP_DB) (GRID_DROP_DB)" }

# libraries at the slow corner, as flow/setup.tcl globs them
# The flow's two modes are left out: with them the timer's power analysis crashes in this
# OpenROAD, so the functional constraints alone are read.
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}

# macros, each with its figure of the limits added to its Liberty power, as sign-off counts it
# The figure goes into the cell's leakage in a copy of its Liberty. set_pdnsim_inst_power is no
# way here: this OpenROAD's solver adds the power it is given to the timer's (a macro set to its
# own Liberty power drew twice its current), while the printed total takes it as a replacement.
foreach cell $macro_cells {
    set channel [open $platform/lib/NLDM/$cell.lib]
    set text [read $channel]
    close $channel
    set added_uw 0.0
    if {[dict exists $macro_mw $cell]} { set added_uw [expr {[dict get $macro_mw $cell] * 1000.0}] }
    if {![regexp {leakage_power_unit\s*:\s*"1uW"} $text]} { fail "report_grid_drop: $cell.lib gives leakage in another unit than 1uW" }
    set leakage_pattern {(\s)cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;}
    if {[regexp -all $leakage_pattern $text] != 1 || [regexp {\sleakage_power\s*\(} $text] ||
        ![regexp $leakage_pattern $text -> space leakage_uw]} {
        fail "report_grid_drop: $cell.lib has no single cell_leakage_power to add its figure to"
    }
    regsub $leakage_pattern $text "\\1cell_leakage_power : [expr {$leakage_uw + $added_uw}] ;" text
    set path $folder/$cell.lib
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $path
    dict set macro_leakage_w $cell [expr {$leakage_uw * 1e-6}]
}

# layout
# The router's own databases are a later schema than this OpenROAD reads, so a DEF is the usual input.
if {[file extension $::env(GRID_DROP_DB)] eq ".odb"} {
    read_db $::env(GRID_DROP_DB)
} else {
    read_lef build/platform/asap7_tech_m7.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell $macro_cells {
        read_lef $platform/lef/$cell.lef
    }
    read_def $::env(GRID_DROP_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/hj_slice.func.sdc
source build/platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# each feed point must lie on a wire of its own net, on the net's top layer, where the solver puts it
set tech [ord::get_db_tech]
set vsrc_files [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "report_grid_drop: the layout has no net $net_name" }
    set top_level 0
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_level} {
                set top_level $level
                set boxes {}
            }
            if {$level == $top_level} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    if {!$top_level} { fail "report_grid_drop: $net_name has no wires" }
    set top_layer [[$tech findRoutingLayer $top_level] getName]

    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set path $folder/$net_name.vsrc
    set channel [open $path w]
    foreach point [dict get $sources $net_name] {
        lassign $point layer x y
        if {$layer ne $top_layer} { fail "report_grid_drop: a $net_name feed point on $layer, but the net's top layer is $top_layer" }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set width 0
        foreach box $boxes {
            lassign $box x_low y_low x_high y_high
            if {$px >= $x_low && $px <= $x_high && $py >= $y_low && $py <= $y_high} {
                set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
                break
            }
        }
        if {!$width} { fail "report_grid_drop: the $net_name feed point ($x, $y) lies on no $top_layer wire of $net_name" }
        puts $channel [format "%.4f, %.4f, %.4f, %.4f" $x $y [expr {double($width) / $dbu}] $voltage]
    }
    close $channel
    dict set vsrc_files $net_name $path
}

# power
# Cells take the timer's power at the slow corner, with every input toggling at the given
# activity and the rest propagated from it.
set_power_activity -input -activity $activity
set scene [sta::cmd_scene]
set total_w [lindex [sta::design_power $scene] 3]
set macro_w 0.0
set added_w 0.0
set macro_counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set cell [$master getName]
    if {![dict exists $macro_leakage_w $cell]} { fail "report_grid_drop: no Liberty read for the macro [$inst getName] ($cell)" }
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage power
    set figure_w [expr {[dict exists $macro_mw $cell] ? [dict get $macro_mw $cell] / 1000.0 : 0.0}]
    if {abs($leakage - [dict get $macro_leakage_w $cell] - $figure_w) > 1e-9} {
        fail "report_grid_drop: [$inst getName] leaks [format %.4f [expr {$leakage * 1e3}]] mW, not its Liberty's and its figure"
    }
    set macro_w [expr {$macro_w + $power}]
    set added_w [expr {$added_w + $figure_w}]
    dict incr macro_counts $cell
}
set counts {}
dict for {cell count} $macro_counts { lappend counts "$count $cell" }
puts [format "grid_drop: power %.2f mW at %.2f V, cells %.2f mW at input activity %s, macros %.2f mW" \
          [expr {$total_w * 1e3}] $supply [expr {($total_w - $macro_w) * 1e3}] $activity [expr {$macro_w * 1e3}]]
puts [format "grid_drop: macros %s, Liberty %.2f mW and the limits' figures %.2f mW" [join $counts ", "] \
          [expr {($macro_w - $added_w) * 1e3}] [expr {$added_w * 1e3}]]
puts "grid_drop: layout $::env(GRID_DROP_DB), sources $::env(GRID_DROP_SOURCES), macro figures $::env(GRID_DROP_LIMITS)"

# drop on each rail
# The worst and the average are taken over the supply pins of every instance, from the
# solver's voltage file.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set voltage_file $folder/$net_name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net_name -vsrc [dict get $vsrc_files $net_name] -voltage_file $voltage_file
    if {![file readable $voltage_file]} { fail "report_grid_drop: the solver wrote no $voltage_file" }

    set channel [open $voltage_file]
    gets $channel
    set worst -1.0
    set sum 0.0
    set pins 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ","] inst terminal layer x y voltage
        if {$voltage eq ""} continue
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        set sum [expr {$sum + $drop}]
        incr pins
        if {$drop > $worst} {
            set worst $drop
            set worst_place "$inst ([string trim $x], [string trim $y])"
        }
    }
    close $channel
    if {!$pins} { fail "report_grid_drop: no pin voltages in $voltage_file" }

    set points [llength [dict get $sources $net_name]]
    set current_ma [expr {$total_w / $supply * 1e3}]
    puts [format "grid_drop: %s worst %.2f mV (%.2f%% of %.2f V) at %s, average %.2f mV (%.2f%%), %d feed points, %.2f mA each on average (%.1f mA in all)" \
              $net_name [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $worst_place \
              [expr {$sum / $pins * 1e3}] [expr {100.0 * $sum / $pins / $supply}] $points \
              [expr {$current_ma / $points}] $current_ma]
}
