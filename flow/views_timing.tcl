source flow/views_corner.tcl
set mode $::env(VIEWS_MODE)
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/views-work"}]/timing
file mkdir $work

# constraints without the drivers
# write_timing_model counts an input's driving cell into every arc from that input, the clock's
# included, so the run-time copy of the SDC leaves set_driving_cell out.
set channel [open constraints/$design.$mode.sdc]
set lines [split [read $channel] \n]
close $channel
set kept {}
set dropped 0
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
        continue
    }
    if {[string index [string trimright $line] end] eq "\\"} {
        error "views_timing: a set_driving_cell of constraints/$design.$mode.sdc goes on past its line"
    }
    incr dropped
}
set sdc $work/${corner}_$mode.sdc
set channel [open $sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $sdc

write_timing_model -library_name ${design}_${corner}_$mode -cell_name $design $views/${design}_${corner}_$mode.lib

# mean clock arrivals, for the notes of the integration SDC
if {$mode eq "func"} {
    set channel [open $work/arrival_$corner.txt w]
    foreach clock {clk pclk} {
        puts $channel [format "%s %s %.1f" $process $clock [mean_clock_arrival $clock]]
    }
    close $channel
}
puts [format "views_timing: %s %s, %d set_driving_cell left out, setup %.1f ps, hold %.1f ps" $corner $mode \
          $dropped [worst_slack -max] [worst_slack -min]]
