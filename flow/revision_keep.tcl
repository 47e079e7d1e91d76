# Cubeb-TRK revision field

# Keep both tie cells of every revision bit and their nets, so that the tie
# repair, the resizer and the router leave each bit's one connection where a
# metal-only change can move it
set block [ord::get_db_block]
set kept_cells 0
set kept_nets 0
foreach inst [$block getInsts] {
    if {![string match {u_registers.u_revision.g_bit*} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr kept_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch 1
        incr kept_nets
    }
}
if {$kept_cells != 16} {
    utl::error FLW 960 "Found $kept_cells revision tie cells, not 16."
}
utl::info FLW 961 "Kept $kept_cells revision tie cells and $kept_nets of their nets."
