# Cubeb-TRK timing models

# Constraints folder of the configuration, constraints/ unless SDC_DIR names another
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
source flow/views_setup.tcl
lassign [dict get $view_corners $corner] cell_lib memory_suffix

# Read one corner, the routed design and this corner's own extraction. A model
# written with several corners loaded takes the slow clock-to-output at each.
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
foreach name $memory_names {
    read_liberty $::env(SRAM_DIR)/lib/${name}_$memory_suffix.lib
}
read_db $::env(VIEW_ODB)
read_spef $views/cubeb_trk_$corner.spef

# Read the mode's constraints and hold back the port drivers. The model would
# count the clock port's driver into every arc.
rename set_driving_cell held_set_driving_cell
set port_drivers {}
proc set_driving_cell {args} {
    lappend ::port_drivers $args
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Write the timing model of this mode and corner
set name cubeb_trk_${mode}_$corner
write_timing_model -library_name $name $views/$name.lib.raw
write_text $views/$name.lib [restamp_text [read_text $views/$name.lib.raw] "/* $generated_line */"]
file delete $views/$name.lib.raw
puts "Wrote $views/$name.lib"

# Write the mode's constraints as read, drivers and all, once
if {$corner eq "slow"} {
    rename set_driving_cell {}
    rename held_set_driving_cell set_driving_cell
    foreach arguments $port_drivers {
        set_driving_cell {*}$arguments
    }
    write_sdc $views/cubeb_trk_$mode.sdc
    write_text $views/cubeb_trk_$mode.sdc \
        [restamp_text [read_text $views/cubeb_trk_$mode.sdc] "# $generated_line"]
    puts "Wrote $views/cubeb_trk_$mode.sdc"
}
