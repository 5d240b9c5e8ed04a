# ----------------------------------------------------------------------
# port_balance.tcl
# Clock arrivals of the registers on port paths moved toward the mean
# ----------------------------------------------------------------------

# Sourced by post_cts.tcl where PORT_SKEW_TARGET is set (the top). The
# specification's limits hold every register on a port path within 0.5
# ns of the mean clock arrival, at every corner. The tree builder
# balances the top's registers only roughly against the tiles' deep
# insertion delay, and on the second top layout 16 of 931 port registers
# were up to 0.79 ns late. Here, at the slow corner's late arrivals:
#
# * port registers earlier than the mean by more than the target get
#   buf_16 stages in front of their clock pins, grouped by clock net;
# * port registers later than the mean by more than the target are moved,
#   grouped by clock net, behind a new buf_16 fed from the nearest
#   upstream clock net that is early enough. The walk upstream passes
#   only buffers, never a clock gate or an inverter, so each register
#   stays behind the same gates.
#
# The figures before and after are logged (FLW-0991), each group's move
# too (FLW-0992 and FLW-0993).

proc pb_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return {}
    }
    return $arrival
}

proc pb_odb_iterm {sta_pin} {
    return [lindex [sta::sta_to_db_pin $sta_pin] 0]
}

proc pb_sta_pin {iterm} {
    set name [string map {[ \[ ] \]} [[$iterm getInst] getName]]
    return [get_pins $name/[[$iterm getMTerm] getName]]
}

# Port registers of clk and their clock pins' late arrivals
proc pb_measure {} {
    set skip {bp_tile RM_IHPSG13_2P_256x32_c2_bm_bist}
    set latencies [::clock_arrival::latencies $skip]
    if {![dict exists $latencies clk]} {
        utl::error FLW 990 "no register of clk has a propagated arrival"
    }
    set arrivals [dict create]
    set total 0.0
    dict for {pin corners} [dict get $latencies clk] {
        set arrival [pb_arrival $pin]
        if {$arrival eq {}} continue
        dict set arrivals [get_full_name [$pin instance]] [list $pin $arrival]
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [dict size $arrivals]}]

    set port_instances [dict create]
    # scan_en and test_mode are held by case analysis in sign-off, and the
    # resets are asynchronous; they reach nearly every register here
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode rst_n axil_rst_n}} {
            lappend inputs $port
        }
    }
    foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set port_instances [get_full_name [[$path_end pin] instance]] 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        set start [lindex [[$path_end path] pins] 0]
        dict set port_instances [get_full_name [$start instance]] 1
    }
    set ports [dict create]
    dict for {name entry} $arrivals {
        if {[dict exists $port_instances $name]} {
            dict set ports $name $entry
        }
    }
    return [list $mean $ports]
}

proc pb_report {label mean ports} {
    set low 0.0
    set high 0.0
    dict for {name entry} $ports {
        set deviation [expr {[lindex $entry 1] - $mean}]
        set low  [expr {min($low, $deviation)}]
        set high [expr {max($high, $deviation)}]
    }
    utl::info FLW 991 [format "port registers %s: %d, mean clk arrival %.3f ns, from %+.3f to %+.3f ns" \
        $label [dict size $ports] $mean $low $high]
}

set pb_target [expr {double($::env(PORT_SKEW_TARGET))}]
set pb_stage  0.09
set pb_block  [ord::get_db_block]
set pb_buffer [[ord::get_db] findMaster sg13g2_buf_16]

lassign [pb_measure] pb_mean pb_ports
pb_report "before" $pb_mean $pb_ports

# Groups by clock net and side: {net_name early|late} -> {{iterm arrival pin} ...}
set pb_groups [dict create]
dict for {name entry} $pb_ports {
    lassign $entry pin arrival
    set deviation [expr {$arrival - $pb_mean}]
    if {abs($deviation) <= $pb_target} continue
    set iterm [pb_odb_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set side [expr {$deviation < 0 ? "early" : "late"}]
    set key [list [[$iterm getNet] getName] $side]
    dict lappend pb_groups $key [list $iterm $arrival $pin]
}

set pb_delayed 0
set pb_moved   0
set pb_count   0
# The late groups are moved by netlist edits, which leave the resizer's
# parasitics stale (EST-0104), so they all go first and the parasitics
# are estimated again before the early groups' buffers are inserted.
foreach pass {late early} {
  if {$pass eq "early"} {
    estimate_parasitics -placement
  }
  dict for {key members} $pb_groups {
    lassign $key net_name side
    if {$side ne $pass} continue
    set iterms   [lmap member $members {lindex $member 0}]
    set arrivals [lmap member $members {lindex $member 1}]
    set average  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [ord::dbu_to_microns [expr {round($sum_x / [llength $iterms])}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / [llength $iterms])}]]

    if {$side eq "early"} {
        # Stages that bring the group's latest member no later than the
        # mean and its average toward it
        set room   [expr {$pb_mean + $pb_target - [tcl::mathfunc::max {*}$arrivals]}]
        set shift  [expr {min($pb_mean - $average, $room)}]
        set stages [expr {int(round($shift / $pb_stage))}]
        if {$stages < 1} continue
        set loads [lmap member $members {lindex $member 2}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set created [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
                -location [list $x $y] -buffer_name port_delay_$pb_count -net_name port_delay_${pb_count}_net]
            incr pb_count
            if {[catch {set name [get_full_name $created]}]} {
                set name [$created getName]
            }
            set loads [get_pins $name/A]
        }
        incr pb_delayed [llength $iterms]
        utl::info FLW 992 [format "%s: %d early port registers (average %+.3f ns) behind %d stages" \
            $net_name [llength $iterms] [expr {$average - $pb_mean}] $stages]
        continue
    }

    # Late: walk upstream through buffers to the deepest net whose driver
    # switches early enough for a new stage to land the group on the mean
    set wanted [expr {$pb_mean - $pb_stage - 0.05}]
    set net    [$pb_block findNet $net_name]
    set chosen NULL
    if {$net eq "NULL"} {
        utl::error FLW 994 "clock net $net_name not found"
    }
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} break
        set input [[$driver getInst] findITerm A]
        set upstream [$input getNet]
        if {$upstream eq "NULL"} break
        set net $upstream
        set upstream_driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream_driver $iterm
            }
        }
        if {$upstream_driver eq "NULL"} break
        set arrival [pb_arrival [pb_sta_pin $upstream_driver]]
        if {$arrival eq {}} break
        if {$arrival <= $wanted} {
            set chosen $net
            break
        }
    }
    if {$chosen eq "NULL"} {
        utl::warn FLW 993 [format "%s: %d late port registers (average %+.3f ns) found no earlier buffered net" \
            $net_name [llength $iterms] [expr {$average - $pb_mean}]]
        continue
    }
    # The feed buffer stands halfway between the chosen net's driver and
    # the group, so that neither wire is the whole distance
    foreach iterm [$chosen getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
            set x [expr {($x + [ord::dbu_to_microns $driver_x]) / 2.0}]
            set y [expr {($y + [ord::dbu_to_microns $driver_y]) / 2.0}]
        }
    }
    set name port_feed_$pb_count
    incr pb_count
    set inst [odb::dbInst_create $pb_block $pb_buffer $name]
    set feed [odb::dbNet_create $pb_block ${name}_net]
    $feed setSigType CLOCK
    [$inst findITerm A] connect $chosen
    [$inst findITerm X] connect $feed
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $feed
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr pb_moved [llength $iterms]
    utl::info FLW 992 [format "%s: %d late port registers (average %+.3f ns) fed from %s" \
        $net_name [llength $iterms] [expr {$average - $pb_mean}] [$chosen getName]]
}
}
global_connect
estimate_parasitics -placement

lassign [pb_measure] pb_mean pb_ports
pb_report "after ($pb_delayed delayed, $pb_moved moved)" $pb_mean $pb_ports
