source flow/views_corner.tcl
source scripts/views_port_figures.tcl
set mode $::env(VIEWS_MODE)
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/views-work"}]/readback

# constraints as plain commands and without the drivers, as the models are read back
read_sdc $work/$design.$mode.ports.sdc
write_port_figures $work/block_${corner}_$mode.tsv
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
puts [format "views_ports: block %s %s, setup %s ps, hold %s ps, register to register setup %s ps, hold %s ps" \
          $corner $mode [worst_path max] [worst_path min] [worst_path max {*}$registers] [worst_path min {*}$registers]]
