#!/usr/bin/env tclsh
# usage: tclsh scripts/make_stack.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: make_stack.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform out

proc fail {text} {
    puts stderr "make_stack: $text"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# M8, M9 and their cuts go. V9 and Pad sit on M9 and cannot stay without it.
set dropped_layers {V7 M8 V8 M9 V9 Pad}
set kept_routing {M1 M2 M3 M4 M5 M6 M7}
set kept_cuts {V0 V1 V2 V3 V4 V5 V6}

file mkdir $out

# technology LEF
set tech_in [file join $platform lef asap7_tech_1x_201209.lef]
set lines [split [slurp $tech_in] \n]
set kept {}
set block ""
set skipping 0
set seen_layers {}
set dropped_blocks {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {$block eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name] && ![string match *\;* $line]} {
            set block $name
            set body [list $line]
            if {$kind eq "LAYER"} { lappend seen_layers $name }
            set block_kind $kind
            continue
        }
        lappend kept $line
        continue
    }
    lappend body $line
    if {[regexp "^\\s*END\\s+[string map {. \\.} $block]\\s*$" $line]} {
        set uses {}
        foreach inner $body {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer]} { lappend uses $layer }
        }
        if {$block_kind eq "LAYER"} { lappend uses $block }
        set drop 0
        foreach layer $uses {
            if {$layer in $dropped_layers} { set drop 1 }
        }
        if {$drop} {
            lappend dropped_blocks "$block_kind $block"
        } else {
            lappend kept {*}$body
        }
        set block ""
    }
}
if {$block ne ""} { fail "$tech_in: block $block has no END" }
foreach layer [concat $kept_routing $kept_cuts $dropped_layers] {
    if {$layer ni $seen_layers} { fail "$tech_in: layer $layer not found" }
}
foreach expected {{LAYER M8} {LAYER M9} {LAYER V7} {LAYER V8} {VIA VIA78} {VIA VIA89}
                  {VIARULE M8_M7} {VIARULE M9_M8}} {
    if {$expected ni $dropped_blocks} { fail "$tech_in: expected to drop $expected, not found" }
}
set tech_text [join $kept \n]
foreach layer $dropped_layers {
    if {[regexp "\\m(LAYER\\s+$layer\\M)" $tech_text]} { fail "derived LEF still names $layer" }
}
if {![regexp {END LIBRARY} $tech_text]} { fail "$tech_in: no END LIBRARY" }
spill [file join $out asap7_tech_m7.lef] $tech_text

# RC values
set rc_in [file join $platform setRC.tcl]
set rc_kept {}
set rc_dropped {}
foreach line [split [slurp $rc_in] \n] {
    if {[regexp {^\s*set_layer_rc\s.*-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $dropped_layers} {
        lappend rc_dropped $layer
        continue
    }
    lappend rc_kept $line
}
foreach layer {V7 V8} {
    if {$layer ni $rc_dropped} { fail "$rc_in: no RC line for $layer" }
}
foreach layer $kept_routing {
    if {![regexp "set_layer_rc\\s+-layer\\s+$layer\\s" [join $rc_kept \n]]} { fail "$rc_in: no RC line for $layer" }
}
foreach kind {signal clock} {
    if {![regexp "set_wire_rc\\s+-$kind\\s" [join $rc_kept \n]]} { fail "$rc_in: no set_wire_rc -$kind" }
}
spill [file join $out setRC.tcl] [join $rc_kept \n]

# routing tracks
set tracks_in [file join $platform openRoad make_tracks.tcl]
set tracks_kept {}
set tracks_dropped {}
foreach line [split [slurp $tracks_in] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $dropped_layers} {
        lappend tracks_dropped $layer
        continue
    }
    lappend tracks_kept $line
}
foreach layer {M8 M9} {
    if {$layer ni $tracks_dropped} { fail "$tracks_in: no tracks for $layer" }
}
foreach layer $kept_routing {
    if {![regexp "make_tracks\\s+$layer\\s" [join $tracks_kept \n]]} { fail "$tracks_in: no tracks for $layer" }
}
spill [file join $out make_tracks.tcl] [join $tracks_kept \n]

# router layers
# The kit's script takes its layers from the flow's environment, so they are written out here
# from the platform's defaults, with the top capped at M7.
set config [slurp [file join $platform config.mk]]
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp "export\\s+$name\\s*\\??=\\s*(M\\d)" $config -> value]} { fail "config.mk: no $name" }
    set route_layer($name) $value
}
if {[string range $route_layer(MAX_ROUTING_LAYER) 1 end] > 7} { set route_layer(MAX_ROUTING_LAYER) M7 }
set route_in [file join $platform fastroute.tcl]
set route_text [slurp $route_in]
set found 0
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set pattern "\$::env($name)"
    if {[string first $pattern $route_text] >= 0} { incr found }
    set route_text [string map [list $pattern $route_layer($name)] $route_text]
}
if {$found != 3 || [string first {$::env(} $route_text] >= 0} { fail "$route_in: unexpected form" }
foreach command {set_global_routing_layer_adjustment {set_routing_layers -clock} {set_routing_layers -signal}} {
    if {[string first $command $route_text] < 0} { fail "$route_in: no $command" }
}
if {[regexp {M[89]} $route_text]} { fail "$route_in: names a layer above M7" }
spill [file join $out fastroute.tcl] $route_text

puts "make_stack: [llength $dropped_blocks] blocks dropped from the technology LEF ([join $dropped_blocks {, }])"
puts "make_stack: RC lines dropped for [join $rc_dropped { }], tracks dropped for [join $tracks_dropped { }]"
puts "make_stack: routing $route_layer(MIN_ROUTING_LAYER)-$route_layer(MAX_ROUTING_LAYER), clock $route_layer(MIN_CLK_ROUTING_LAYER)-$route_layer(MAX_ROUTING_LAYER)"
