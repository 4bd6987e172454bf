set start_db build/hj_slice/final/hj_slice.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set eco build/hj_slice_eco/layout
set reports $eco/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing as released
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$design.before.spef
read_spef $eco/$design.before.spef
read_constraints
report_timing before $reports/before

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $stack/fastroute.tcl
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Each signal that the change reads is taken from the copy, behind buffers, nearest to the new
# cells, so that no long net of the released tree gains a distant load.
proc pin_location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffered_copies {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend nets {*}[buffered_copies [$output getNet]] }
        }
    }
    return $nets
}

proc nearest_copy {name x y} {
    set best ""
    set best_distance inf
    foreach net [buffered_copies [[ord::get_db_block] findNet $name]] {
        foreach iterm [$net getITerms] {
            lassign [pin_location $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best [$net getName]
                set best_distance $distance
            }
        }
    }
    return $best
}

proc driver_location {name} {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_location $iterm] }
    }
    error "eco: net $name has no driver"
}

# new cells go into the fill nearest to the pins they join
# Only the fill under a new cell is removed, and no other cell moves.
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set location [$inst getLocation]
        dict lappend fill [lindex $location 1] [list [lindex $location 0] [[$inst getMaster] getWidth] [$inst getName]]
    }
}
dict for {row cells} $fill {
    dict set fill $row [lsort -integer -index 0 $cells]
}

set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]

proc in_keepout {x1 y1 x2 y2} {
    global keepouts
    foreach box $keepouts {
        if {$x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} { return 1 }
    }
    return 0
}

# The placement blockages over the macro channels stay free of the new logic, as of the rest.
proc place_in_fill {inst x y} {
    global fill
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_distance inf
    dict for {row cells} $fill {
        if {abs($row - $y) > 20000} continue
        set run {}
        set run_width 0
        foreach cell $cells {
            lassign $cell cell_x cell_width
            if {[llength $run] && $cell_x != [lindex $run end 0] + [lindex $run end 1]} {
                set run {}
                set run_width 0
            }
            lappend run $cell
            incr run_width $cell_width
            while {$run_width - [lindex $run 0 1] >= $width} {
                incr run_width -[lindex $run 0 1]
                set run [lrange $run 1 end]
            }
            if {$run_width >= $width} {
                set start [lindex $run 0 0]
                if {[in_keepout $start $row [expr {$start + $width}] [expr {$row + $height}]]} continue
                set distance [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
                if {$distance < $best_distance} {
                    set best [list $row $start $run]
                    set best_distance $distance
                }
            }
        }
    }
    if {![llength $best]} { error "eco: no free sites for [$inst getName]" }
    lassign $best row start run
    set block [ord::get_db_block]
    set orient [[$block findInst [lindex $run 0 2]] getOrient]
    set removed {}
    foreach cell $run {
        odb::dbInst_destroy [$block findInst [lindex $cell 2]]
        lappend removed [lindex $cell 2]
    }
    dict set fill $row [lmap cell [dict get $fill $row] { if {[lindex $cell 2] in $removed} continue; set cell }]
    $inst setOrient $orient
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
    puts [format "eco: placed %s (%s) at %.3f %.3f, %.1f um from its pins" [$inst getName] \
        [[$inst getMaster] getName] [expr {$start / 1000.0}] [expr {$row / 1000.0}] [expr {$best_distance / 1000.0}]]
}

proc place_near_pins {name} {
    set inst [[ord::get_db_block] findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
            lassign [pin_location $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    place_in_fill $inst $x $y
}

# signals of the released register file
# Nets of release 1.0's netlist, as read from it: the flops' inverted outputs, the synchronized
# APB reset and the command write that the register file accepts.
set busy_n           _04196_
set acknowledge_n    _04198_
set core_up_n        _04199_
set apb_reset        _04201_
set status_ack_n     _04202_
set status_request_n _04203_
set accept_n         _14788_
set busy_gate        _16704_

foreach {variable driver} {busy_n u_regs.u_busy_sync.stage2$_DFF_P_ acknowledge_n u_regs.u_acknowledge_sync.stage2$_DFF_P_
                            core_up_n u_regs.u_core_up_sync.stage2$_SDFF_PP0_ apb_reset u_apb_reset_sync.stage2$_DFF_P_
                            status_ack_n u_regs.status_acknowledge$_DFF_P_ status_request_n u_regs.u_status_request_sync.stage2$_DFF_P_} {
    set net [[[$block findInst $driver] findITerm QN] getNet]
    if {[$net getName] ne [set $variable]} { error "eco: $driver drives [$net getName], not [set $variable]" }
}
if {[[[$block findInst $busy_gate] findITerm A] getNet] ne [$block findNet $busy_n]} {
    error "eco: $busy_gate does not read $busy_n"
}

# state flops
# They are the scan twins of the flops that synthesis gives the patched RTL, under its names.
set flop0 {u_regs.copy_wait\[0\]$_SDFFE_PP0P_}
set flop1 {u_regs.copy_wait\[1\]$_SDFFE_PP0P_}
set flops [list $flop0 $flop1]
set sources {}
foreach name [list $busy_n $acknowledge_n $status_ack_n $status_request_n $core_up_n] {
    lappend sources [driver_location $name]
}
set target_x [expr {[tcl::mathop::+ {*}[lmap location $sources {lindex $location 0}]] / [llength $sources]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap location $sources {lindex $location 1}]] / [llength $sources]}]

# The flops join the scan chain ahead of the APB-domain flop nearest to them, on its clock net and
# scan enable.
set neighbour ""
set neighbour_distance inf
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![string match *pclk* [[[$inst findITerm CLK] getNet] getName]]} continue
    lassign [pin_location [$inst findITerm CLK]] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $neighbour_distance} {
        set neighbour $inst
        set neighbour_distance $distance
    }
}
set clock_net [[[$neighbour findITerm CLK] getNet] getName]
set enable_net [[[$neighbour findITerm SE] getNet] getName]
set chain_net [[[$neighbour findITerm SI] getNet] getName]
puts "eco: flops join the chain ahead of [$neighbour getName], clock $clock_net, scan enable $enable_net"

set state0_n eco_copy_wait0_n
set state1_n eco_copy_wait1_n
make_instance $flop0 SDFHx1_ASAP7_75t_L
make_instance $flop1 SDFHx1_ASAP7_75t_L
make_net $state0_n
make_net $state1_n
connect_pin $state0_n $flop0/QN
connect_pin $state1_n $flop1/QN
foreach flop $flops {
    connect_pin $clock_net $flop/CLK
    connect_pin $enable_net $flop/SE
}
disconnect_pin $chain_net [$neighbour getName]/SI
connect_pin $chain_net $flop0/SI
connect_pin $state0_n $flop1/SI
connect_pin $state1_n [$neighbour getName]/SI

# next state and busy
# The gates that synthesis maps the patched state machine to, with the accept's existing inverse.
foreach {name cell} {
    eco_copy_idle_n        AND2x2_ASAP7_75t_L
    eco_copy_busy_n        AND2x2_ASAP7_75t_L
    eco_copy_state1        INVx1_ASAP7_75t_L
    eco_copy_request       INVx1_ASAP7_75t_L
    eco_copy_load          AND3x1_ASAP7_75t_L
    eco_copy_acknowledge   INVx1_ASAP7_75t_L
    eco_copy_step          OA332x1_ASAP7_75t_L
    eco_copy_hold0         OR3x1_ASAP7_75t_L
    eco_copy_clear0        AO21x1_ASAP7_75t_L
    eco_copy_next0         NOR2x1_ASAP7_75t_L
    eco_copy_state0        INVx1_ASAP7_75t_L
    eco_copy_clear1        OR3x1_ASAP7_75t_L
    eco_copy_hold1         AO221x1_ASAP7_75t_L
    eco_copy_next1         INVx1_ASAP7_75t_L
} {
    make_instance $name $cell
    make_net ${name}_y
    connect_pin ${name}_y $name/Y
}
set gates {}
proc join_pins {name args} {
    global gates
    lappend gates $name
    foreach {pin net} $args {
        connect_pin $net $name/$pin
    }
}

# Inputs are joined once the flops are placed, each to its nearest buffered copy.
foreach flop $flops {
    place_in_fill [$block findInst $flop] $target_x $target_y
}
proc near {name} {
    global target_x target_y
    return [nearest_copy $name $target_x $target_y]
}
join_pins eco_copy_idle_n       A $state1_n B $state0_n
join_pins eco_copy_busy_n       A [near $busy_n] B eco_copy_idle_n_y
join_pins eco_copy_state1       A $state1_n
join_pins eco_copy_request      A [near $status_request_n]
join_pins eco_copy_load         A [near $status_ack_n] B eco_copy_state1_y C eco_copy_request_y
join_pins eco_copy_acknowledge  A [near $acknowledge_n]
join_pins eco_copy_step         A1 $state0_n A2 $state1_n A3 $state1_n B1 $state0_n B2 eco_copy_acknowledge_y \
                                B3 eco_copy_acknowledge_y C1 [near $status_ack_n] C2 eco_copy_request_y
join_pins eco_copy_hold0        A eco_copy_load_y B eco_copy_idle_n_y C eco_copy_step_y
join_pins eco_copy_clear0       A1 eco_copy_hold0_y A2 [near $accept_n] B [near $apb_reset]
join_pins eco_copy_next0        A eco_copy_clear0_y B [near $core_up_n]
join_pins eco_copy_state0       A $state0_n
join_pins eco_copy_clear1       A [near $core_up_n] B [near $apb_reset] C eco_copy_idle_n_y
join_pins eco_copy_hold1        A1 $state1_n A2 [near $acknowledge_n] B1 eco_copy_state0_y B2 eco_copy_load_y C eco_copy_clear1_y
join_pins eco_copy_next1        A eco_copy_hold1_y
connect_pin eco_copy_next0_y $flop0/D
connect_pin eco_copy_next1_y $flop1/D

# CMD_BUSY takes the copy's wait through the released gate of the handshake's busy terms.
disconnect_pin $busy_n $busy_gate/A
connect_pin eco_copy_busy_n_y $busy_gate/A

foreach gate $gates {
    place_near_pins $gate
}
global_connect

# touched nets
# The wires of every net whose pins changed go, and global routing draws them first.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict set touched $busy_n [$block findNet $busy_n]
dict set touched $chain_net [$block findNet $chain_net]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
report_timing groute $reports/groute

# repair on the touched paths
# Every cell of the release is dont_touch, so repair can size and buffer only the new cells and
# nets. Its new buffers are put into the fill like the other new cells.
set released_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend released_nets $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setDoNotTouch 1 }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $released_nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [$inst getName] ni $flops && [$inst getName] ni $gates} {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        place_near_pins [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
    }
}
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_timing repaired $reports/repaired
check_placement -verbose

# detailed route and fill
detailed_route -output_drc $reports/drc.rpt -verbose 1
set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: $violations violations after detailed routing"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# what changed
set added 0
set moved 0
set listing [open $reports/added.tsv w]
puts $listing "cell\tmaster\txmin_um\tymin_um\txmax_um\tymax_um"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name]} {
        incr added
        puts "eco: added $name [[$inst getMaster] getName] at [$inst getLocation]"
        set box [$inst getBBox]
        puts $listing [join [list $name [[$inst getMaster] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {$value / double($dbu)}]
        }]] \t]
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
        puts "eco: moved $name"
    }
}
close $listing
puts "eco: $added cells added, $moved moved, [dict size $touched] nets routed again"
if {$moved} { error "eco: $moved released cells moved" }

write_db $eco/$design.odb
write_def $eco/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco/$design.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$design.spef
read_spef $eco/$design.spef
read_constraints
report_design_area
report_clocks after $reports
report_timing after $reports/after
