# ----------------------------------------------------------------------
# top_floorplan.tcl
# Top floorplan hook: pins, macros, tie cells and fences
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/top_pins.tcl
source $script_dir/top_macros.tcl

# ----------------------------------------------------------------------
# Tie nets of the macros
# ----------------------------------------------------------------------

# floorplan_ties.tcl leaves a tie net alone when it reaches a port, and
# shares the others out in name order, so a group can join pins of
# macros far apart. The low tie of axil_bresp[0] and axil_rresp[0] also
# held every bank's unused B_DIN and B_BM pins and the tiles' tied inputs,
# 799 loads across the die (12.9 ns of slew at u_fbank0 B_DIN[0]). A tie
# net that reaches a port or more than one macro therefore gives each
# macro a tie cell of its own, and its other cell loads one more, before
# floorplan_ties.tcl shares them out.
set block [ord::get_db_block]
set moved 0
foreach {cell pin} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
    set master [[ord::get_db] findMaster $cell]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master && [[$inst findITerm $pin] getNet] ne "NULL"} {
            lappend ties $inst
        }
    }
    foreach inst $ties {
        set net   [[$inst findITerm $pin] getNet]
        set loads [dict create]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            set key [expr {[[$load getMaster] isBlock] ? [$load getName] : "cells"}]
            dict lappend loads $key $iterm
        }
        set macros [llength [lsearch -all -exact -not [dict keys $loads] cells]]
        if {![llength [$net getBTerms]] && $macros < 2} continue
        set count 0
        dict for {key iterms} $loads {
            set name   "tie_[$inst getName]_$count"
            set tie    [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block $name]
            [$tie findITerm $pin] connect $output
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $output
                incr moved
            }
            incr count
        }
    }
}
utl::info FLW 906 "moved $moved loads of macro tie nets to ties of their own"

source $script_dir/floorplan_ties.tcl
source $script_dir/top_regions.tcl
