# Cubeb-TRK hand-off views

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
source flow/views_setup.tcl
lassign [dict get $view_corners $corner] cell_lib memory_suffix capacitance_scale

# Read one corner and the routed design
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
foreach name $memory_names {
    read_liberty $::env(SRAM_DIR)/lib/${name}_$memory_suffix.lib
}
read_db $::env(VIEW_ODB)

# Give the cut layers the resistances that sign-off extracts with, per cut
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistances {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/cubeb_trk_$corner.spef.raw

# Scale the capacitance of this corner in the SPEF header, as sign-off does, and
# blank the tool's name there
set spef [read_text $views/cubeb_trk_$corner.spef.raw]
set split [string first "\n*NAME_MAP" $spef]
set header [string range $spef 0 $split]
set header [regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $capacitance_scale PF"]
set header [regsub -line {^\*PROGRAM .*$} $header {*PROGRAM ""}]
set header [regsub -line {^\*VERSION .*$} $header {*VERSION ""}]
if {$split < 0 || [string first "\n*C_UNIT $capacitance_scale PF\n" $header] < 0} {
    error "views: no C_UNIT line to scale in the $corner SPEF"
}
write_text $views/cubeb_trk_$corner.spef $header[string range $spef $split+1 end]
file delete $views/cubeb_trk_$corner.spef.raw
unset spef
puts "Wrote $views/cubeb_trk_$corner.spef with C_UNIT $capacitance_scale PF"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cubeb_trk.lef.raw
    source flow/lef_antenna.tcl
    add_port_antennas $views/cubeb_trk.lef.raw $views/cubeb_trk.lef.antenna
    write_text $views/cubeb_trk.lef \
        [restamp_text [read_text $views/cubeb_trk.lef.antenna] "# $generated_line"]
    file delete $views/cubeb_trk.lef.raw $views/cubeb_trk.lef.antenna

    write_verilog $views/cubeb_trk.v
    write_text $views/cubeb_trk.v [restamp_text [read_text $views/cubeb_trk.v] "// $generated_line"]
    puts "Wrote $views/cubeb_trk.lef and $views/cubeb_trk.v"
}
