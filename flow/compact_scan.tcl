# Cubeb-TRK compact scan flops

source $::env(PROJECT_DIR)/flow/scan.tcl

# Give the read registers of the 512x64 memories the double-drive scan flop.
# Their outputs cross the logic region to the squarers and the replay, and on
# the denser compact layout the surface reads lost their margin to crosstalk
# with the single-drive flop (run compact-t7a).
set block [ord::get_db_block]
set double [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set doubled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {u_s*_ram?.rdata*} [$inst getName]] || ![string match {*dfrb*} $master]} continue
    if {$master ne "sg13g2_sdfrbpq_1"} {
        utl::error FLW 937 "Read register [$inst getName] is a $master."
    }
    $inst swapMaster $double
    incr doubled
}
if {$doubled != 384} {
    utl::error FLW 938 "Found $doubled read registers of the 512x64 memories, not 384."
}
utl::info FLW 939 "Gave $doubled read registers the double-drive scan flop."
