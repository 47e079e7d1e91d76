# Cubeb-TRK router hooks of the metal-only ECO

# Keep the design to go back to
proc eco_checkpoint {name} {
    save_snapshot -replace $name
}

proc eco_rollback {name} {
    restore_snapshot $name
}

# Keep nets on a range of routing layers
proc eco_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Route with antennas cured by metal jumpers alone, since a diode would add a
# cell
proc eco_detailed_route {drc_file} {
    detailed_route -output_drc $drc_file -bridge_antennas
}

# Count opens, dead ends, rings and joints by metal
proc eco_wiring_faults {} {
    check_wiring -verbose
}
