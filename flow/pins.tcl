# Cubeb-TRK pins

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Find the sample channel below the north row of memories
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set memory [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set channel_top [expr {([[$block getCoreArea] yMax] - [$memory getHeight]) / $dbu}]
set channel_bottom [expr {$channel_top - 100.0}]

# Put the sample ingest, core clock and reset on the west edge by the sample channel
set_io_pin_constraint -region left:[expr {round($channel_bottom) + 5}]-[expr {round($channel_top) - 5}] \
    -pin_names [port_names {core_clk core_rst_n smp_*}]

# Put the register port, host clock, host reset and interrupts on the east edge
set_io_pin_constraint -region right:500-1000 \
    -pin_names [port_names {host_clk host_rst_n reg_* irq_*}]

# Put the scan ports on the south edge, east of the surface memories
set_io_pin_constraint -region bottom:1700-1990 \
    -pin_names [port_names {scan_*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Fix the pins, so that no later step moves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
