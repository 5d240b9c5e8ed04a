# ----------------------------------------------------------------------
# top_pre_detail_place.tcl
# Fences released once global placement has used them
# ----------------------------------------------------------------------

# The fences of top_regions.tcl steer the global placer only. The
# placement check in this OpenROAD version stops on any region
# (vector::_M_range_check in check_placement), so the regions go before
# legalization, which leaves each cell near where the global placer put
# it inside its fence.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
utl::info FLW 948 "released $released fences before legalization"

# ----------------------------------------------------------------------
# Clock gates beside their loads
# ----------------------------------------------------------------------

# The global placer puts each RTL clock gate near its enable logic. Three
# tile gates stood 1.5 mm from their tile's clock pin and the feeder's
# gate 1.4 mm from its word gates, and a gate's own output (the cell is
# the smallest of its kind) then drove that wire with 1.2 ns of slew. Each
# gate goes to the centre of its loads before legalization, gates that
# drive gates last, and the tree is built from there.
proc gate_loads_centre {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set moved 0
foreach pass {leaves upper} {
    foreach inst $gates {
        set drives_gate 0
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && ![$iterm isOutputSignal]} {
                    set drives_gate 1
                }
            }
        }
        if {($pass eq "leaves") == $drives_gate} continue
        set centre [gate_loads_centre $inst]
        if {$centre eq {}} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        incr moved
    }
}
utl::info FLW 949 "moved $moved clock gates to the centre of their loads"
