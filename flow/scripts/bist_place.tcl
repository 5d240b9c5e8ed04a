# ----------------------------------------------------------------------
# bist_place.tcl
# BIST read-back registers beside their column of banks
# ----------------------------------------------------------------------

# Each column of banks has its own select copies and column register
# (Hesdin-BP Specification, section 10). The global placer drew the
# column registers toward the output register in the middle of the die,
# on the third layout up to 1.4 mm from their banks, so they and the
# selects behind them are moved into channel 2 beside their column,
# between the three banks' read registers. The select copies and the
# BIST_MEN registers of the input stage take the ports with half the
# period left inside the block, so they go beside those ports instead,
# and each reaches its own column or bank with a whole cycle. The
# combinational cells that feed only moved cells follow them. Detailed
# placement legalizes them.

set block  [ord::get_db_block]
set row_dy [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc bist_plain {name} {
    return [string map {\\ {}} $name]
}

proc bist_box {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc bist_clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

proc bist_move {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Banks, columns and channels
# ----------------------------------------------------------------------

# Bank s is u_fbank<s> for s < 8 and u_abank<s - 8> above; it stands in
# column s % 4 and row s / 4, counted from the south
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    if {[regexp {^u_fbank(\d+)\.} [$inst getName] -> number]} {
        dict set banks $number $inst
    } elseif {[regexp {^u_abank(\d+)\.} [$inst getName] -> number]} {
        dict set banks [expr {$number + 8}] $inst
    }
}
if {[dict size $banks] != 12} {
    utl::error FLW 954 "expected 12 BIST banks, found [dict size $banks]"
}

set row_tops [dict create]
dict for {number bank} $banks {
    lassign [bist_box $bank] x_low y_low x_high y_high
    dict set row_tops $y_low $y_high
    dict lappend column_x [expr {$number % 4}] $x_low $x_high
}
set row_bottoms [lsort -real [dict keys $row_tops]]
if {[llength $row_bottoms] != 3} {
    utl::error FLW 954 "expected three bank rows, found [llength $row_bottoms]"
}

# Channel 2 lies under bank row 2. The rows that touch a bank are cut,
# and the bank read strips take the five rows under each bank.
set channel_2 [list [expr {[dict get $row_tops [lindex $row_bottoms 0]] + 2 * $row_dy}] \
                    [expr {[lindex $row_bottoms 1] - 6 * $row_dy}]]

# The input stage stands at the middle of the select ports, four rows
# inside the north edge
set copies_x 0.0
set copies_y 0.0
set ports    0
foreach bterm [$block getBTerms] {
    if {![regexp {^(bist_sel\[\d+\]|bist_port|bist_ren)$} [bist_plain [$bterm getName]]]} continue
    set box [$bterm getBBox]
    set copies_x [expr {$copies_x + [ord::dbu_to_microns [$box xMin]]}]
    set copies_y [expr {$copies_y + [ord::dbu_to_microns [$box yMin]]}]
    incr ports
}
if {$ports != 6} {
    utl::error FLW 954 "expected 6 BIST select ports, found $ports"
}
set copies_x [expr {$copies_x / $ports}]
set copies_y [expr {$copies_y / $ports - 4 * $row_dy}]

# ----------------------------------------------------------------------
# Registers by column
# ----------------------------------------------------------------------

# Flat names after synthesis, such as
# u_bist_access.g_column[2].column_q[7]$_DFF_P_
set data_x    [dict create]
set bank_regs [dict create]
set copies    [dict create]
set selects   [dict create]
set columns   [dict create]
set enables   {}
foreach inst [$block getInsts] {
    set name [bist_plain [$inst getName]]
    if {[regexp {^u_bist_access\.men_[ab]_q\[\d+\]\$} $name]} {
        lappend enables $inst
    } elseif {[regexp {^u_bist_access\.g_bank\[(\d+)\]\.(data_q\[(\d+)\]|select_b_q|read_q|u_cg_bank)} \
            $name -> number field bit]} {
        dict lappend bank_regs $number $inst
        if {$bit ne ""} {
            dict lappend data_x [expr {$number % 4}],$bit [lindex [bist_box $inst] 0]
        }
    } elseif {[regexp {^u_bist_access\.g_column\[(\d+)\]\.(\w+?)(\[(\d+)\])?\$} $name -> column field - bit]} {
        switch $field {
            sel_q - port_q - ren_q   { dict lappend copies $column $inst }
            select_q - select_bank_q { dict lappend selects $column $inst }
            column_q                 { dict lappend columns $column [list $inst $bit] }
        }
    }
}
foreach column {0 1 2 3} {
    foreach {group count} {copies 6 selects 6 columns 32} {
        set found [expr {[dict exists [set $group] $column] ? [llength [dict get [set $group] $column]] : 0}]
        if {$found != $count} {
            utl::error FLW 955 "column $column: expected $count BIST $group registers, found $found"
        }
    }
}
if {[llength $enables] != 24} {
    utl::error FLW 955 "expected 24 BIST_MEN registers, found [llength $enables]"
}

# ----------------------------------------------------------------------
# Bank read registers
# ----------------------------------------------------------------------

# The fences of top_regions.tcl hold them in each bank's read strip, so
# this only brings back a cell that the placer left outside it
set strays 0
dict for {number registers} $bank_regs {
    lassign [bist_box [dict get $banks $number]] x_low y_low x_high y_high
    foreach inst $registers {
        lassign [bist_box $inst] left bottom right top
        set x [bist_clamp $left $x_low [expr {$x_high - ($right - $left)}]]
        set y [bist_clamp $bottom [expr {$y_low - 6 * $row_dy}] [expr {$y_low - 2 * $row_dy}]]
        if {$x != $left || $y != $bottom} {
            bist_move $inst $x $y
            incr strays
        }
    }
}

# ----------------------------------------------------------------------
# Column registers, selects and input stage
# ----------------------------------------------------------------------

# Each bit of the column register goes under the same bit of its three
# bank registers, which line up with the banks' DOUT pins
set moved [dict create]
set far   0.0
foreach column {0 1 2 3} {
    set x_low  [tcl::mathfunc::min {*}[dict get $column_x $column]]
    set x_high [tcl::mathfunc::max {*}[dict get $column_x $column]]
    set centre [expr {($x_low + $x_high) / 2.0}]

    foreach entry [dict get $columns $column] {
        lassign $entry inst bit
        set xs [dict get $data_x $column,$bit]
        set x  0.0
        foreach value $xs {
            set x [expr {$x + $value / [llength $xs]}]
        }
        lassign [bist_box $inst] left bottom
        set x  [bist_clamp $x $x_low $x_high]
        set y  [bist_clamp $bottom {*}$channel_2]
        set far [expr {max($far, abs($x - $left) + abs($y - $bottom))}]
        bist_move $inst $x $y
        dict set moved $inst 1
    }
    foreach inst [dict get $selects $column] {
        bist_move $inst $centre [lindex $channel_2 1]
        dict set moved $inst 1
    }
    foreach inst [dict get $copies $column] {
        bist_move $inst $copies_x $copies_y
        dict set moved $inst 1
    }
}
foreach inst $enables {
    bist_move $inst $copies_x $copies_y
    dict set moved $inst 1
}

# ----------------------------------------------------------------------
# Combinational cells behind the moved registers
# ----------------------------------------------------------------------

# A cell follows when every load of its outputs has been moved, to the
# centre of those loads, level by level back from the registers. Cells
# that also feed other logic stay where the placer put them.
proc bist_sequential {master} {
    return [regexp {dfr|sdfr|dll|slgcp|lgcp|tie|antenna} [$master getName]]
}

proc bist_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return {}
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}

set followers 0
set pending [dict keys $moved]
while {[llength $pending]} {
    set drivers [dict create]
    foreach inst $pending {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set master [$driver getMaster]
                if {[$master isBlock] || [bist_sequential $master] || [dict exists $moved $driver]} continue
                dict set drivers $driver 1
            }
        }
    }
    set pending {}
    foreach driver [dict keys $drivers] {
        set loads [bist_loads $driver]
        if {![llength $loads]} continue
        set private 1
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            if {![dict exists $moved $load]} {
                set private 0
                break
            }
            lassign [bist_box $load] left bottom
            set sum_x [expr {$sum_x + $left}]
            set sum_y [expr {$sum_y + $bottom}]
        }
        if {!$private} continue
        bist_move $driver [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        dict set moved $driver 1
        lappend pending $driver
        incr followers
    }
}

utl::info FLW 956 [format "BIST read-back: %d registers moved, column registers by up to %.0f um, %d cells followed, %d bank registers brought back into their strips" \
    [expr {[dict size $moved] - $followers}] $far $followers $strays]
utl::info FLW 957 [format "BIST read-back: channel 2 rows %.2f to %.2f um, input stage at %.2f %.2f um" \
    {*}$channel_2 $copies_x $copies_y]
