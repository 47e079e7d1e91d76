# Cubeb-TRK kept-cell check

set failures 0
proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} { incr failures }
}

read_db $::env(CHECK_ODB)
puts "Checking the kept cells and nets of $::env(CHECK_ODB)"
set block [ord::get_db_block]

# Count the spares and the revision cells, and those left free
set spares 0
set revision 0
set loose {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spares
        if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} { lappend loose $name }
    } elseif {[string match {u_registers.u_revision.g_bit*} $name]} {
        incr revision
        if {![$inst isDoNotTouch]} { lappend loose $name }
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match spare_* $name] && ![string match spare_* [$net getName]]} continue
        if {![$net isDoNotTouch]} { lappend loose "net [$net getName]" }
    }
}
verdict [expr {$spares > 0}] "$spares spare cells found"
verdict [expr {$revision == 16}] "16 revision tie cells ($revision found)"
set loose [lsort -unique $loose]
verdict [expr {[llength $loose] == 0}] "every spare fixed and kept, every revision cell, tie net and bit net kept ([llength $loose] not[expr {[llength $loose] ? ": [join [lrange $loose 0 4] {, }]" : ""}])"

puts "keep check: [expr {$failures ? "$failures failed" : "passed"}]"
if {$failures} { exit 1 }
