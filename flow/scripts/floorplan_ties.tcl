# ----------------------------------------------------------------------
# floorplan_ties.tcl
# Tie cells shared by up to eight loads
# ----------------------------------------------------------------------

# Every scan flop has a reset pin, so each flop without a reset ties it
# high. The flow's tie repair gives every load its own cell (about 4,300
# in the tile); groups of eight keep the Liberty fanout limit with an
# eighth of the cells. Loads are grouped in name order, which keeps the
# bits of one register together, and placement then pulls each tie to
# its group.
set tie_fanout 8
set block      [ord::get_db_block]
set db         [ord::get_db]
set added      0

foreach {cell pin} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
    set master [$db findMaster $cell]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue

        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads [list [$iterm getName] $iterm] }
        }
        if {[llength [$net getBTerms]] || [llength $loads] <= $tie_fanout} continue

        set loads [lsort -dictionary -index 0 $loads]
        for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
            set name   "tie_[$inst getName]_$first"
            set tie    [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block $name]
            [$tie findITerm $pin] connect $output
            foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $output
            }
            incr added
        }
    }
}
utl::info FLW 905 "added $added tie cells, at most $tie_fanout loads each"
