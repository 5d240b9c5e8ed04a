# ----------------------------------------------------------------------
# top_pre_global_route.tcl
# Antenna diodes at the tiles' boundary and the SRAM inputs, then
# routing capacity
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

# A diode beside each signal input of each SRAM. The stricter form of the
# kit's antenna deck counts a driver only from the metal that joins it,
# and the SRAM's own wire behind each pin takes up to 41% of the limit,
# so a long route to an SRAM pin (a tie cell shared by several banks, a
# net that the router takes over a higher metal) can pass the ratio
# before the driver is joined, where the antenna repair left some gates.
# Each diode goes in the row beyond the pin's edge of the macro, under the
# pin, so that the router joins it to the pin on the pin's own metal. The
# clock inputs are left out, as at the tiles: their nets come from clock
# tree buffers beside the banks.
set sram_diodes_before $::diode_count
set diode_height [$::diode_master getHeight]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "bp_tile"} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        if {[$box yCenter] < [$outline yCenter]} {
            add_diode $net [$box xMin] [expr {[$outline yMin] - $diode_height}]
        } else {
            add_diode $net [$box xMin] [$outline yMax]
        }
    }
}
utl::info FLW 958 "added [expr {$::diode_count - $sram_diodes_before}] antenna diodes at the SRAM inputs"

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
