# Cubeb-TRK pins

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# West edge, beside the sample channel: sample ingest with the core clock and reset
set_io_pin_constraint -region left:1150-1240 \
    -pin_names [port_names {core_clk core_rst_n smp_*}]

# East edge, below the code memories: register port, host clock and reset, interrupts
set_io_pin_constraint -region right:500-1000 \
    -pin_names [port_names {host_clk host_rst_n reg_* irq_*}]

# South edge, east of the surface memories: scan
set_io_pin_constraint -region bottom:1700-1990 \
    -pin_names [port_names {scan_*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Fix the pins, so that no later step moves them
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
