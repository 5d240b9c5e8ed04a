# ----------------------------------------------------------------------
# top_pre_global_route.tcl
# Antenna diodes at the tiles' boundary, then routing capacity
# ----------------------------------------------------------------------

# The tile's abstract carries no antenna area, so the router cannot
# protect a gate inside a tile that a top-level wire reaches, nor a top
# gate that a tile output drives across a long route. A diode beside each
# tile input and beside each top gate fed by a tile output covers both.
# Where no row lies near a tile's pin (u_tile0's west edge), its diode
# lands far away and the tile's own diode at that input
# (tile_post_global_place.tcl) is what protects the gate.
# The flow sources this file inside a procedure, so the diode count
# is kept in the global namespace.
set block            [ord::get_db_block]
set ::diode_master   [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count    0

proc add_diode {net x y} {
    set name [format "tile_antenna_%d" $::diode_count]
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diode_count
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bp_tile"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver_is_tile 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "bp_tile"} {
                set driver_is_tile 1
            }
        }
        if {[$iterm isInputSignal] && !$driver_is_tile} {
            # Input driven from the top: diode at the pin
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMax]
        } elseif {[$iterm isOutputSignal]} {
            # Output into top gates: diode at each gate
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set sink_inst [$sink getInst]
                if {[[$sink_inst getMaster] isBlock]} continue
                set location [$sink_inst getLocation]
                add_diode $net [lindex $location 0] [lindex $location 1]
            }
        }
    }
}
utl::info FLW 950 "added $::diode_count antenna diodes at the tile boundaries"

# ----------------------------------------------------------------------
# Clock nets on the default rule
# ----------------------------------------------------------------------

# The repair's incremental routing stopped with GRT-0183 (heap underflow
# during 3D maze routing) on a clock net that carried the tree's wider
# rule, and the router drops that rule under congestion anyway. Every net
# routes on the default rule.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 953 "took the non-default rule off $cleared nets"

global_connect
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] pre_global_route.tcl]
