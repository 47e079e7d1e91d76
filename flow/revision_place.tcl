# Cubeb-TRK revision field placement

# Put the tie cell of every revision bit that drives nothing on its partner,
# beside the read multiplexer, so that a metal-only change moves the bit's
# connection over a few microns; detailed placement then sets both apart
set block [ord::get_db_block]
set moved 0
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach kind {high low} {
        set inst [$block findInst "u_registers.u_revision.g_bit\[$bit\].u_$kind"]
        if {$inst eq "NULL"} {
            utl::error FLW 966 "Revision bit $bit has no $kind tie cell."
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                incr loads [expr {[llength [$net getITerms]] - 1}]
            }
        }
        lappend pair [list $inst $loads]
    }
    lassign $pair high low
    if {[lindex $high 1] + [lindex $low 1] != 1} {
        utl::error FLW 967 "Revision bit $bit drives [expr {[lindex $high 1] + [lindex $low 1]}] loads, not one."
    }
    if {[lindex $high 1] == 1} {
        set used [lindex $high 0]
        set free [lindex $low 0]
    } else {
        set used [lindex $low 0]
        set free [lindex $high 0]
    }
    lassign [$used getLocation] x y
    $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $free setPlacementStatus PLACED
    incr moved
}
utl::info FLW 968 "Put $moved free revision tie cells beside their partners."
