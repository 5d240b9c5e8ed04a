# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------

# Chain numbers, the axis along which the flops are shared out among the
# chains, and the width of the strips in which each chain snakes.
set chain_numbers $::env(SCAN_CHAIN_NUMBERS)
set split_axis    $::env(SCAN_SPLIT_AXIS)
set strip_width   25.0

# A lockup latch at each chain end suits a block whose scan_out feeds the
# next block across a channel. Where the chain ends at the chip's pins,
# the last flop drives the port for the full output budget.
set end_lockup [expr {![info exists ::env(SCAN_END_LOCKUP)] || $::env(SCAN_END_LOCKUP)}]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The port that clocks a register, traced back through clock gates and
# buffers, so that a chain notices a change of clock root.
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

# Net on a pin, made when the pin has none
proc scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Scan ports were left unloaded or tied in the RTL, so the flow's port
# buffering skipped some of them. Every port that switches gets a buffer.
proc scan_port_buffer {block bterm name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set box    [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net behind an input port's buffer, with a buffer added if none
proc scan_port_source {block bterm} {
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    set name   scan_port_[$net getId]
    set buffer [scan_port_buffer $block $bterm $name]
    set behind [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $behind
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $behind
    return $behind
}

# A fresh net that feeds an output port through the port's buffer (one is
# added if the port has none), cut from whatever drove it before, and the
# net that drove it
proc scan_port_feed {block bterm name} {
    set net  [$bterm getNet]
    set load ""
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set load [[$driver getInst] findITerm A]
        set net  [$load getNet]
    }
    set fresh [odb::dbNet_create $block $name]
    if {$load ne ""} {
        $load disconnect
        $load connect $fresh
    } else {
        set buffer [scan_port_buffer $block $bterm ${name}_buffer]
        $bterm disconnect
        set port_net [odb::dbNet_create $block ${name}_port]
        $bterm connect $port_net
        [$buffer findITerm A] connect $fresh
        [$buffer findITerm X] connect $port_net
    }
    return [list $fresh $net]
}

# A latch open while the clock is low holds the last bit of a segment
# for half a cycle, so the next segment, on another clock root or in the
# next tile, captures it with hold margin whatever the skew between them.
proc scan_lockup {block name source_inst} {
    set db    [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie   [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high  [odb::dbNet_create $block ${name}_high]
    foreach inst [list $latch $tie] {
        $inst setLocation [[$source_inst getBBox] xMin] [[$source_inst getBBox] yMin]
        $inst setPlacementStatus PLACED
    }
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [scan_net_of $block [$source_inst findITerm Q] ${name}_d]
    [$latch findITerm GATE_N] connect [[$source_inst findITerm CLK] getNet]
    return $latch
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    lassign [scan_centre $inst] x y
    dict set flops [$inst getName] [list $inst $x $y [scan_clock_root $inst]]
}
if {![dict size $flops]} {
    utl::error FLW 920 "no scan flops to stitch"
}

# A synchronizer's two stages stay together, first stage ahead, so that
# no chain ends on a first stage and it gains no load besides its second.
set units {}
dict for {name flop} $flops {
    if {[string match *stage2_q* $name]} {
        set first [string map {stage2_q stage1_q} $name]
        if {[dict exists $flops $first]} continue
    }
    set members [list $flop]
    if {[string match *stage1_q* $name]} {
        set second [string map {stage1_q stage2_q} $name]
        if {[dict exists $flops $second]} {
            lappend members [dict get $flops $second]
        }
    }
    lassign $flop inst x y root
    lappend units [list $members $x $y $root]
}

# The flow buffers no port under case analysis, so the test controls get
# their port buffers here
set scan_enable [scan_port_source $block [$block findBTerm scan_en]]
set test_mode   [$block findBTerm test_mode]
if {$test_mode ne "NULL" && [llength [[$test_mode getNet] getITerms]]} {
    scan_port_source $block $test_mode
}
set axis_index  [expr {$split_axis eq "x" ? 1 : 2}]
set other_index [expr {$split_axis eq "x" ? 2 : 1}]

# Share the flops out evenly along the split axis, chain by chain
set units      [lsort -real -index $axis_index $units]
set chain_size [expr {int(ceil(double([llength $units]) / [llength $chain_numbers]))}]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set position 0
foreach chain $chain_numbers {
    set members [lrange $units $position [expr {$position + $chain_size - 1}]]
    incr position $chain_size

    # Clock roots in turn, then strips across the other axis, snaking
    set chain_flops {}
    foreach root [lsort -unique [lmap unit $members {lindex $unit 3}]] {
        set strips {}
        foreach unit $members {
            if {[lindex $unit 3] ne $root} continue
            set strip [expr {int(floor([lindex $unit $other_index] / $strip_width))}]
            dict lappend strips $strip $unit
        }
        foreach strip [lsort -integer [dict keys $strips]] {
            set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
            foreach unit [lsort -real $order -index $axis_index [dict get $strips $strip]] {
                lappend chain_flops {*}[lindex $unit 0]
            }
        }
    }

    # Stitch from scan_in through the flops to scan_out
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 921 "scan ports of chain $chain are missing"
    }
    set data_net [scan_port_source $block $scan_in]
    set previous ""
    set lockups  0
    foreach flop $chain_flops {
        set inst [lindex $flop 0]
        if {$previous ne "" && [lindex $previous 3] ne [lindex $flop 3]} {
            set latch [scan_lockup $block scan_lockup_${chain}_$lockups [lindex $previous 0]]
            set data_net [odb::dbNet_create $block scan_chain_${chain}_$lockups]
            [$latch findITerm Q] connect $data_net
            incr lockups
        }
        [$inst findITerm SCD] connect $data_net
        set data_net [scan_net_of $block [$inst findITerm Q] "scan_q_[$inst getName]"]
        set previous $flop
        puts $report "$chain [$inst getName] [lindex $flop 3]"
    }

    # The port's buffer leaves the RTL's tie, which other ports may share.
    # An AND with scan_en holds the port at 0 outside shift, so the
    # half-cycle path from an end latch exists only at the shift clock.
    lassign [scan_port_feed $block $scan_out scan_chain_${chain}_out] out_net
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
    set last [lindex $previous 0]
    if {$end_lockup} {
        set latch [scan_lockup $block scan_lockup_${chain}_end $last]
        set held  [odb::dbNet_create $block scan_chain_${chain}_held]
        [$latch findITerm Q] connect $held
        incr lockups
    } else {
        set held $data_net
    }
    $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $held
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $out_net

    utl::info FLW 922 "chain $chain: [llength $chain_flops] flops, $lockups lockup latches"
}
close $report

# ----------------------------------------------------------------------
# Chains through hardened blocks
# ----------------------------------------------------------------------

# The RTL runs these chains through the tiles to the top's scan_out. The
# last tile releases its chain's last bit from a lockup latch at the
# falling edge, half a cycle late for the top's output budget, so a tail
# flop on that tile's clock takes it at the next rising edge. The tile's
# Liberty view cannot show that its scan_out is held at 0 outside shift,
# so an AND with scan_en in front of the port makes that visible to the
# top's own modes.
set macro_chains [expr {[info exists ::env(SCAN_MACRO_CHAINS)] ? $::env(SCAN_MACRO_CHAINS) : {}}]
set chain_ends   [open $::env(RESULTS_DIR)/scan_chain_ends.txt w]
foreach chain $macro_chains {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [scan_port_feed $block $scan_out scan_chain_${chain}_out] out_net source
    set driver ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set macro [$driver getInst]
    set clock [[$macro findITerm clk] getNet]
    set x     [[$driver getBBox] xMin]
    set y     [[$driver getBBox] yMin]

    set tail [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] scan_tail_$chain]
    set tie  [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_tail_${chain}_tie]
    set high [odb::dbNet_create $block scan_tail_${chain}_high]
    set held [odb::dbNet_create $block scan_tail_${chain}_q]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
    foreach inst [list $tail $tie $gate] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    [$tie findITerm L_HI] connect $high
    [$tail findITerm RESET_B] connect $high
    [$tail findITerm CLK] connect $clock
    [$tail findITerm D] connect $source
    [$tail findITerm Q] connect $held
    [$gate findITerm A] connect $held
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $out_net
    puts $chain_ends "$chain [$macro getName] scan_tail_$chain"
    utl::info FLW 923 "chain $chain: tail flop on [$clock getName] behind [$macro getName], scan_out held low outside shift"
}
close $chain_ends

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
