# Cubeb-TRK scan flops

# Find the scan enable and the scan twins
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "No net scan_en to drive the scan enables."
}
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue

    # Replace the flop by its twin under its name and nets, since masters whose
    # pins differ can't be swapped in place
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }

    # Loop the scan input back from the flop's own output, or its data where nothing
    # reads it, until the chains are stitched after global placement
    [$twin findITerm SCE] connect $scan_enable
    foreach pin {Q Q_N D} {
        if {[dict exists $nets $pin]} {
            [$twin findITerm SCD] connect [dict get $nets $pin]
            break
        }
    }
    incr swapped
}
utl::info FLW 910 "Swapped $swapped flops for scan flops."

# Read the constraints again, since the exceptions that named the old flops went
# with them
read_sdc $::env(PROJECT_SDC)
