# ----------------------------------------------------------------------
# clock_balance.tcl
# Branch balance of the top's clock after the tree builder
# ----------------------------------------------------------------------

# The tree builder runs on each branch below the trunk alone
# (top_clock.tcl), so gated and ungated parts of a branch and the branches
# themselves differ in insertion. Two steps follow Hesdin-BP
# Specification, clock distribution. A gate inside a branch is moved to
# an earlier buffer of its parent's tree, so that its registers arrive
# with the parent's own. Each branch is then brought to the latest
# branch, the tiles' registers included, by balance stages at its root.
# Latencies are read at the slow corner, where the tiles' insertion is
# TILE_CLOCK_INSERTION (ns, mean from the tile's clock pin). Balance
# stages are small buffers, which follow the corners as the tiles' own
# buffer trees do; delay cells track them less well.
set balance_tolerance 0.08
set tap_limit         [ord::microns_to_dbu 300]
set balance_cell      sg13g2_buf_2
set ::tile_insertion  [expr {$::env(TILE_CLOCK_INSERTION) * 1e-9}]

proc cb_is_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc cb_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc cb_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register clock pins below a net, through buffers; gates found on the way
# are returned apart, and not entered unless deep is set
proc cb_below {net {deep 0}} {
    set sinks {}
    set gates {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[cb_is_buffer $inst]} {
                set out [cb_output $inst]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[cb_is_gate $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                lappend gates $inst
                if {$deep} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $gates]
}

proc cb_latency_table {} {
    set table {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        if {$clock ne "clk"} continue
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} continue
            set iterm [sta::sta_to_db_pin $pin]
            set time  [dict get $corners slow]
            if {[[[$iterm getInst] getMaster] getName] eq "bp_tile"} {
                set time [expr {$time + $::tile_insertion}]
            }
            dict set table $iterm $time
        }
    }
    return $table
}

proc cb_mean {table sinks} {
    set total 0.0
    set count 0
    foreach iterm $sinks {
        if {![dict exists $table $iterm]} continue
        set total [expr {$total + [dict get $table $iterm]}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [expr {$total / $count}]
}

proc cb_pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

set block [ord::get_db_block]
# ----------------------------------------------------------------------
# Gates inside the branches
# ----------------------------------------------------------------------

foreach name $::clock_held_roots {
    [$block findInst $name] setPlacementStatus PLACED
}
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
foreach root $::clock_branch_roots {
    set inst [$block findInst $root]
    lassign [cb_below [cb_output $inst]] parent_sinks inner_gates
    if {![llength $inner_gates]} continue
    set table [cb_latency_table]
    set parent_mean [cb_mean $table $parent_sinks]
    if {$parent_mean eq {}} continue
    foreach gate $inner_gates {
        lassign [cb_below [[$gate findITerm GCLK] getNet] 1] gate_sinks
        set gate_mean [cb_mean $table $gate_sinks]
        if {$gate_mean eq {}} continue
        set late [expr {($gate_mean - $parent_mean) * 1e9}]
        if {$pass == 0} {
            utl::info FLW 966 [format "gate %s: %.3f ns after its parent's registers" [$gate getName] $late]
        }
        if {$late < $balance_tolerance} continue

        # Buffers of the parent's tree from the gate's driver up to the root
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] found gate_x gate_y
        set target    [expr {[cb_pin_arrival $clock_pin] - $late}]
        set net       [$clock_pin getNet]
        set choice    {}
        while {1} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq {} || ![cb_is_buffer [$driver getInst]]} break
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
            if {$distance > $tap_limit} break
            set input [[$driver getInst] findITerm A]
            set net   [$input getNet]
            if {[cb_pin_arrival $input] < $target} {
                set choice [$driver getNet]
                break
            }
            set choice $net
        }
        if {$choice eq {} || $choice eq [$clock_pin getNet]} continue
        $clock_pin disconnect
        $clock_pin connect $choice
        incr moved
    }
    estimate_parasitics -placement
}
}
utl::info FLW 963 "$moved gates moved up their parent's tree"

# ----------------------------------------------------------------------
# Registers and gates within a branch
# ----------------------------------------------------------------------

# The branch's own registers (the tap of top_clock.tcl, or the builder's
# *_regs net) and each inner gate are brought to the latest of them
proc cb_register_trees {} {
    set trees {}
    foreach root $::clock_branch_roots {
        if {[info exists ::clock_register_taps] && [dict exists $::clock_register_taps $root]} {
            set tap [[ord::get_db_block] findInst [dict get $::clock_register_taps $root]]
            dict set trees $root [$tap findITerm A]
            continue
        }
        set inst [[ord::get_db_block] findInst $root]
        foreach iterm [[cb_output $inst] getITerms] {
            if {![$iterm isInputSignal] || ![cb_is_buffer [$iterm getInst]]} continue
            set out [cb_output [$iterm getInst]]
            if {$out ne "NULL" && [string match *_regs [$out getName]]} {
                dict set trees $root $iterm
            }
        }
    }
    return $trees
}

proc cb_pad {pin cell index} {
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell $cell \
        -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance_$index -net_name clock_balance_${index}_net
}

proc cb_stages {short} {
    return [expr {max(1, int($short / 0.15))}]
}

set added 0
set trees [cb_register_trees]
for {set round 0} {$round < 12} {incr round} {
    set table  [cb_latency_table]
    set stages 0
    foreach root $::clock_branch_roots {
        set inst [$block findInst $root]
        lassign [cb_below [cb_output $inst]] direct gates
        if {![llength $gates]} continue
        set means {}
        foreach gate $gates {
            lassign [cb_below [[$gate findITerm GCLK] getNet] 1] sinks
            set mean [cb_mean $table $sinks]
            if {$mean ne {}} {
                dict set means $gate $mean
            }
        }
        set direct_mean [cb_mean $table $direct]
        set values [dict values $means]
        if {$direct_mean ne {}} {
            lappend values $direct_mean
        }
        if {![llength $values]} continue
        set latest [tcl::mathfunc::max {*}$values]
        if {$round == 0 && $direct_mean ne {}} {
            utl::info FLW 967 [format "branch %s: latest registers %.3f ns after its own" \
                $root [expr {($latest - $direct_mean) * 1e9}]]
        }
        if {$direct_mean ne {} && [dict exists $trees $root]} {
            set short [expr {($latest - $direct_mean) * 1e9}]
            if {$short >= $balance_tolerance} {
                for {set stage 0} {$stage < [cb_stages $short]} {incr stage} {
                    cb_pad [[[dict get $trees $root] getInst] findITerm A] $balance_cell $added
                    incr added
                }
                incr stages
            }
        }
        dict for {gate mean} $means {
            set short [expr {($latest - $mean) * 1e9}]
            if {$short < $balance_tolerance} continue
            for {set stage 0} {$stage < [cb_stages $short]} {incr stage} {
                cb_pad [$gate findITerm CLK] $balance_cell $added
                incr added
            }
            incr stages
        }
    }
    estimate_parasitics -placement
    if {$stages == 0} break
}

# ----------------------------------------------------------------------
# Branches to the latest branch
# ----------------------------------------------------------------------

# A branch is judged by the middle of its earliest and latest registers,
# since the spread across the die is set by the ends of each branch and
# not by its mean
proc cb_middle {table sinks} {
    set times {}
    foreach iterm $sinks {
        if {[dict exists $table $iterm]} {
            lappend times [dict get $table $iterm]
        }
    }
    if {![llength $times]} {
        return {}
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc cb_branch_means {} {
    set table [cb_latency_table]
    set means {}
    foreach root $::clock_branch_roots {
        set inst [[ord::get_db_block] findInst $root]
        lassign [cb_below [cb_output $inst] 1] sinks
        set middle [cb_middle $table $sinks]
        if {$middle ne {}} {
            dict set means $root [expr {$middle * 1e9}]
        }
    }
    return $means
}

# Each branch gains stages in front of its root cell: its gate, or its
# buffer where it has no gate
proc cb_branch_input {root} {
    set inst  [[ord::get_db_block] findInst $root]
    set input [$inst findITerm A]
    set net   [$input getNet]
    set loads 0
    set gate  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [cb_is_gate [$iterm getInst]]} {
            set gate [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$gate ne {} && $loads == 1} {
        return [$gate findITerm CLK]
    }
    return $input
}

set means  [cb_branch_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {root mean} $means {
    utl::info FLW 964 [format "branch %s: middle latency %.3f ns at the slow corner" $root $mean]
}
for {set round 0} {$round < 40} {incr round} {
    set stages 0
    dict for {root mean} $means {
        set short [expr {$latest - $mean}]
        if {$short < $balance_tolerance} continue
        # A stage takes 0.09 to 0.12 ns at the slow corner, so the count
        # below never overshoots and later rounds add the rest
        set count [expr {max(1, int($short / 0.15))}]
        for {set stage 0} {$stage < $count} {incr stage} {
            cb_pad [cb_branch_input $root] $balance_cell $added
            incr added
        }
        incr stages
    }
    estimate_parasitics -placement
    if {$stages == 0} break
    set means [cb_branch_means]
}
dict for {root mean} [cb_branch_means] {
    utl::info FLW 964 [format "branch %s: middle latency %.3f ns at the slow corner" $root $mean]
}
utl::info FLW 965 "$added balance stages at branch roots"
