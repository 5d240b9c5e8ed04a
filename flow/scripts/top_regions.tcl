# ----------------------------------------------------------------------
# top_regions.tcl
# Fences for the logic beside each bank
# ----------------------------------------------------------------------

# Nothing routes vertically over a bank (Metal2 and Metal4 are blocked and
# TopMetal1 belongs to the grid), so a cell that the placer puts under a
# bank row reaches another row only along the pin channel to a gap. Logic
# that serves one bank is fenced into that bank's pin channel, so that
# only what must reach another row uses the channels.
set block [ord::get_db_block]
set row_y 3.78

proc fence_bank {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq "$name.u_macro"} {
            return $inst
        }
    }
    utl::error FLW 946 "bank $name not found"
}

proc fence_sequential {master_name} {
    return [regexp {sdfr|dfr|dll|slgcp|lgcp|tie|antenna} $master_name]
}

# Instances whose names start with any of the prefixes, together with the
# combinational cells that feed only them or the bank's own pins
proc fence_members {prefixes bank} {
    set members [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                dict set members $inst 1
                break
            }
        }
    }

    # Fan-in cone through combinational cells
    set candidates [dict create]
    set pending [dict keys $members]
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [fence_sequential [$master getName]]} continue
                    if {[dict exists $members $source] || [dict exists $candidates $source]} continue
                    dict set candidates $source 1
                    lappend next $source
                }
            }
        }
        set pending $next
    }

    # Keep only the cells whose every load is a member or the bank
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [dict keys $candidates] {
            set private 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} {
                    set private 0
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set sink [$load getInst]
                    if {$sink ne $bank && ![dict exists $members $sink] && ![dict exists $candidates $sink]} {
                        set private 0
                    }
                }
            }
            if {!$private} {
                dict unset candidates $inst
                set changed 1
            }
        }
    }
    return [concat [dict keys $members] [dict keys $candidates]]
}

proc fence {name instances x_low y_low x_high y_high} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
        [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
        [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $instances {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set fraction [expr {$area / (($x_high - $x_low) * ($y_high - $y_low))}]
    utl::info FLW 947 [format "fence %s: %d cells, %.0f um2, %.0f%% of %.1f x %.1f um" \
        $name [llength $instances] $area [expr {$fraction * 100}] \
        [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
}

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Top edge of each bank row, where the pin channel of the row above begins
set row_tops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    lassign [box_um $inst] x_low y_low x_high y_high
    dict set row_tops $y_low $y_high
}

# ----------------------------------------------------------------------
# Bank read registers
# ----------------------------------------------------------------------

# Each bank's DOUT registers (E3) and BIST read-back registers, with the
# read-back port mux, stand in a strip of rows along the bank's pin edge.
# Left free, the placer drew them toward the logic that they feed, up to
# 700 um from DOUT pins that may drive 64 fF (the DOUT registers of F4 in
# column 0 stood over column 1), and those wires ran along the channels.
# The row that touches the bank is cut later (top_rows.tcl), so each
# strip starts one row lower.
set strip_rows {footprint 4 accumulator 3}
for {set bank 0} {$bank < 12} {incr bank} {
    if {$bank < 8} {
        set macro    [fence_bank "u_fbank$bank"]
        set prefixes [list "u_bist_access.g_bank\\\[$bank\\\]." "u_read_crossbar.g_dout\\\[$bank\\\]."]
        set rows     [dict get $strip_rows footprint]
    } else {
        set macro    [fence_bank "u_abank[expr {$bank - 8}]"]
        set prefixes [list "u_bist_access.g_bank\\\[$bank\\\]."]
        set rows     [dict get $strip_rows accumulator]
    }
    lassign [box_um $macro] x_low y_low x_high y_high
    fence "bank_read_$bank" [fence_members $prefixes $macro] \
        $x_low [expr {$y_low - ($rows + 1) * $row_y}] $x_high [expr {$y_low - $row_y}]
}

# ----------------------------------------------------------------------
# Accumulate pipelines
# ----------------------------------------------------------------------

# The pipeline of tile t reads and writes A(t) on 80 pins and takes 35
# contribution bits from the tile, so it stands in channel 3 under A(t).
# Five rows under the read-back strip stay free for the bank's hold
# buffers and ties. The contribution bits climb through the gap east of
# the column.
set free_rows   5
set rows_above  [expr {1 + [dict get $strip_rows accumulator] + $free_rows}]
set row_below   [dict get $row_tops [lindex [lsort -real [dict keys $row_tops]] end-1]]
set channel_low [expr {ceil($row_below / $row_y) * $row_y + $row_y}]
for {set tile 0} {$tile < 4} {incr tile} {
    set macro [fence_bank "u_abank$tile"]
    lassign [box_um $macro] x_low y_low x_high y_high
    fence "accumulate_$tile" \
        [fence_members [list "g_accumulate\\\[$tile\\\]."] $macro] \
        $x_low $channel_low $x_high [expr {$y_low - $rows_above * $row_y}]
}
