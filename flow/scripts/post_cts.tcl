# ----------------------------------------------------------------------
# post_cts.tcl
# Constraints read again on the built tree, clocks balanced, then repair
# ----------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the level's constraints are read
# again here. The flow's SDC_FILE is unset at this stage.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# axil_clk tree matched to clk
# ----------------------------------------------------------------------

# The two clocks enter with aligned edges, but the tree builder balances
# each alone. The clk tree follows the tiles' own insertion delay, about
# 4 ns deeper than the small axil_clk tree, which leaves every crossing
# between the register file and the core with that much hold skew. Delay
# cells at the axil_clk root close the gap at the slow corner, and hold
# repair takes what is left at the fast corner.
proc mean_register_latency {clock corner} {
    set skip {bp_tile RM_IHPSG13_2P_256x32_c2_bm_bist}
    set latencies [::clock_arrival::latencies $skip]
    if {![dict exists $latencies $clock]} {
        return 0.0
    }
    set total 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
        set total [expr {$total + [dict get $corners $corner]}]
        incr count
    }
    return [expr {$total / $count * 1e9}]
}

if {[llength [get_clocks -quiet axil_clk]] && [llength [get_clocks -quiet clk]]} {
    set root_port [[ord::get_db_block] findBTerm axil_clk]
    set root_net  [[$root_port getNet] getName]
    set location  [$root_port getBBox]
    set x [ord::dbu_to_microns [$location xMin]]
    set y [ord::dbu_to_microns [$location yMin]]
    set core_mean [mean_register_latency clk slow]
    for {set count 0} {$count < 24} {incr count} {
        set gap [expr {$core_mean - [mean_register_latency axil_clk slow]}]
        utl::info FLW 970 [format "axil_clk tree %.3f ns behind clk after %d delay cells" $gap $count]
        if {$gap < 0.4} break
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $root_net \
            -location [list $x $y] -buffer_name axil_clk_delay_$count
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------
# Clock buffer fanout
# ----------------------------------------------------------------------

# The tree builder can leave a buffer of a gated branch driving more than
# the kit's fanout limit of 8. Its loads are split into groups of at most
# 8 in order of x, each behind a copy of the driver, so every sink of the
# branch gains the same stage.
set fanout_limit 8
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net   [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lappend loads [list $iterm [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]]
    }
    if {[llength $loads] <= $fanout_limit} continue
    set loads  [lsort -real -index 1 $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $fanout_limit))}]
    set size   [expr {int(ceil(double([llength $loads]) / $groups))}]
    set master [[$inst getMaster] getName]
    for {set group 0} {$group < $groups} {incr group} {
        set pins {}
        foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $load 0]
            set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
            lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell $master -load_pins $pins \
            -buffer_name [$inst getName]_split_$group -net_name [$net getName]_split
    }
    utl::info FLW 971 "[$inst getName]: [llength $loads] loads split over $groups copies of $master"
}

# ----------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------

# The tree builder drives sparse sinks, such as the control registers
# spread over the die and distant gates, straight from a branch point up
# to 1.4 mm away. Such a wire gave up to 290 ps of clock slew at the
# typical corner, against 150. Loads more than CLOCK_WIRE_LIMIT from
# their driver get a buffer at the centre of each group of them, and a
# repeater goes halfway back while the wire to that buffer is still
# longer than twice the limit. The tile sets no limit and skips this.
set ::clock_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_dlygate*}
proc is_clock_cell {master} {
    foreach pattern $::clock_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

proc sta_pin {iterm} {
    set name [string map {[ \[ ] \]} [[$iterm getInst] getName]]
    return [get_pins $name/[[$iterm getMTerm] getName]]
}

if {[info exists ::env(CLOCK_WIRE_LIMIT)]} {
    set block [ord::get_db_block]
    set clock_nets {}
    set queue {}
    foreach port {clk axil_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_cell [[$inst getMaster] getName]]} continue
            if {[[$iterm getMTerm] getName] eq "GATE"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }

    set far_limit    [ord::microns_to_dbu $::env(CLOCK_WIRE_LIMIT)]
    set group_span   [ord::microns_to_dbu 200]
    set repeat_limit [expr {2 * $far_limit}]
    set added 0
    dict for {name net} $clock_nets {
        set origin [driver_xy $net]
        if {$origin eq {}} continue
        lassign $origin driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
                lappend far [list $iterm $x $y]
            }
        }
        if {![llength $far]} continue

        set groups {}
        foreach load [lsort -integer -index 1 $far] {
            lassign $load iterm x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex [lindex $groups $index] 0] seed seed_x seed_y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} {
                    set group [lindex $groups $index]
                    lappend group $load
                    lset groups $index $group
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $load]
            }
        }

        foreach group $groups {
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                lassign $load iterm x y
                lappend pins [sta_pin $iterm]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {round($sum_x / [llength $group])}]
            set y [expr {round($sum_y / [llength $group])}]
            set buffer clock_wire_$added
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer -net_name ${buffer}_net
            incr added
            while {abs($x - $driver_x) + abs($y - $driver_y) > $repeat_limit} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
                set input [get_pins $buffer/A]
                set buffer clock_wire_$added
                insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $input \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name $buffer -net_name ${buffer}_net
                incr added
            }
        }
    }
    utl::info FLW 972 "$added buffers on long clock wires of [dict size $clock_nets] clock nets"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Set PORT_SKEW_TARGET (ns) to move the clock arrivals of the registers
# on port paths toward the mean (port_balance.tcl). No configuration sets
# it yet: a trial build with 0.25 is recorded in Hesdin-BP Run Record: Top
# Third Pass, section 6, and has not been through the ECO and sign-off.
if {[info exists ::env(PORT_SKEW_TARGET)]} {
    source [file join [file dirname [info script]] port_balance.tcl]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_timing_helper

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
