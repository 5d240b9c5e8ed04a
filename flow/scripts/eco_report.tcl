# ----------------------------------------------------------------------
# eco_report.tcl
# Per-class timing and electrical figures of an ECO round
# ----------------------------------------------------------------------

# Figures are given per mode and corner as sign-off names them: worst
# setup and hold with the endpoints that miss, slew and capacitance pins
# over their limits, and port skew. Full lists go to the reports folder.

proc eco_ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# Endpoints that miss one side, and the worst of them
proc eco_paths {scene side} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set missed [dict create]
    set at {}
    set least 0.0
    foreach end [find_timing_paths -path_delay $side -scenes $scene \
                     -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [$end slack]
        if {$slack >= 0.0} continue
        set pin [sta::get_full_name [$end pin]]
        dict set missed $pin 1
        if {$slack < $least} {
            set least $slack
            set at $pin
        }
    }
    return [list [eco_ns $worst] [dict size $missed] $at]
}

# Pins over a slew or capacitance limit, worst first, in ns and fF
proc eco_limits {scene kind file} {
    report_check_types -max_$kind -scenes $scene -violators -max_count 10000000 \
        -no_line_splits -digits 6 > $file
    set over {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            if {$kind eq "capacitance"} {
                set value [format %.1f [expr {$value * 1000.0}]]
                set limit [format %.1f [expr {$limit * 1000.0}]]
            }
            lappend over [list $pin $value $limit $slack]
        }
    }
    close $handle
    return [lsort -real -index 3 $over]
}

# Standard-cell registers at the far end of timed paths from or to a
# port of the mode, as sign-off's port skew counts them. A path under a
# set_max_delay exception (an asynchronous input or crossing) leaves its
# register out, since its bound ignores clock latency.
proc eco_port_registers {scene} {
    set clock_ports [lmap clock [all_clocks] { sta::get_full_name [lindex [$clock sources] 0] }]
    set inputs {}
    foreach port [all_inputs] {
        set pin [sta::get_port_pin_error port $port]
        if {[sta::get_full_name $pin] ni $clock_ports && [sta::pin_sim_logic_value $pin] ni {0 1}} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set registers [sta::get_full_name [$pin instance]] $pin
    }
    set pins {}
    foreach end [find_timing_paths -from $inputs -path_delay max -scenes $scene \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
            lappend pins [$end pin]
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -scenes $scene \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
            lappend pins [get_property $end startpoint]
        }
    }
    set found [dict create]
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [sta::get_full_name [$pin instance]]
        if {![dict exists $registers $inst]} continue
        set clock_pin [dict get $registers $inst]
        if {[[[sta::sta_to_db_inst [$clock_pin instance]] getMaster] isBlock]} continue
        dict set found $inst $clock_pin
    }
    return [dict values $found]
}

# Largest distance of a port register's clock arrival from the mean over
# its clock's registers, for each clock and corner of the command mode
proc eco_port_skew {registers} {
    set result [dict create]
    foreach clock [all_clocks] {
        set name [sta::get_name $clock]
        lassign [::clock_arrival::measure $name] - - means
        dict for {scene mean} $means {
            if {![regexp {^(.*)_[^_]+$} $scene -> mode] || $mode ne [sta::cmd_mode_name]} continue
            set worst 0.0
            set at {}
            set counted 0
            foreach pin $registers {
                set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $arrivals $name $scene]} continue
                incr counted
                set distance [expr {abs([dict get $arrivals $name $scene] - $mean)}]
                if {$distance > $worst} {
                    set worst $distance
                    set at [sta::get_full_name $pin]
                }
            }
            dict set result $scene $name [list [eco_ns $worst] [eco_ns $mean] $counted $at]
        }
    }
    return $result
}

# One round's figures, printed and returned as a dictionary
proc eco_report {round} {
    set start [clock seconds]
    set figures [dict create]
    set misses 0
    set prefix $::env(REPORTS_DIR)/[expr {[info exists ::stem] ? $::stem : "5_4_eco"}]_round$round

    puts "ECO round $round"
    puts [format "  %-12s %-8s %-8s %12s %8s  %s" class mode corner worst misses at]
    foreach scene [sta::scenes] {
        regexp {^(.*)_([^_]+)$} $scene -> mode corner
        foreach {class side} {setup max hold min} {
            lassign [eco_paths $scene $side] worst count at
            dict set figures $class $scene [list $worst $count $at]
            puts [format "  %-12s %-8s %-8s %12s %8d  %s" $class $mode $corner $worst $count $at]
        }
    }
    foreach scene [sta::scenes] {
        regexp {^(.*)_([^_]+)$} $scene -> mode corner
        foreach kind {slew capacitance} {
            set over [eco_limits $scene $kind ${prefix}_${scene}_$kind.rpt]
            dict set figures $kind $scene $over
            if {[llength $over]} {
                lassign [lindex $over 0] pin value limit
                puts [format "  %-12s %-8s %-8s %12s %8d  %s (limit %s)" $kind $mode $corner $value [llength $over] $pin $limit]
            } else {
                puts [format "  %-12s %-8s %-8s %12s %8d" $kind $mode $corner - 0]
            }
        }
    }
    set done {}
    foreach scene [sta::scenes] {
        regexp {^(.*)_([^_]+)$} $scene -> mode corner
        if {$mode in $done} continue
        lappend done $mode
        sta::set_cmd_scene [sta::find_scene $scene]
        dict for {skew_scene clocks} [eco_port_skew [eco_port_registers $scene]] {
            regexp {^(.*)_([^_]+)$} $skew_scene -> mode corner
            dict for {clock entry} $clocks {
                lassign $entry worst mean counted at
                dict set figures port_skew $skew_scene $clock $entry
                puts [format "  %-12s %-8s %-8s %12s %8s  %s (mean %s, %s)" port_skew $mode $corner $worst $counted $at $mean $clock]
            }
        }
    }

    # Misses are counted at the scene where each class is worst
    foreach class {setup hold} {
        set most 0
        dict for {scene entry} [dict get $figures $class] {
            set most [expr {max($most, [lindex $entry 1])}]
        }
        incr misses $most
    }
    foreach kind {slew capacitance} {
        set most 0
        dict for {scene over} [dict get $figures $kind] {
            set most [expr {max($most, [llength $over])}]
        }
        incr misses $most
    }
    dict set figures misses $misses
    dict set figures worst [eco_worst $figures]
    utl::info FLW 990 "round $round: $misses misses, worst setup and hold [dict get $figures worst] ns, timed in [expr {[clock seconds] - $start}] s"
    return $figures
}

# Worst setup and hold over all scenes
proc eco_worst {figures} {
    set worst {}
    foreach class {setup hold} {
        set least inf
        dict for {scene entry} [dict get $figures $class] {
            set least [expr {min($least, [lindex $entry 0])}]
        }
        lappend worst $least
    }
    return $worst
}

# A round is better when it leaves fewer misses, or as many with a
# better sum of worst setup and hold
proc eco_better {figures best} {
    set count [dict get $figures misses]
    set best_count [dict get $best misses]
    if {$count != $best_count} {
        return [expr {$count < $best_count}]
    }
    set sum [tcl::mathop::+ {*}[lmap value [dict get $figures worst] { expr {min($value, 0.0)} }]]
    set best_sum [tcl::mathop::+ {*}[lmap value [dict get $best worst] { expr {min($value, 0.0)} }]]
    return [expr {$sum > $best_sum + 0.005}]
}

# The kept round's figures, for comparison with sign-off
proc eco_summary {round figures} {
    puts "ECO result: round $round"
    puts [format "  %-12s %-8s %-8s %12s %8s  %s" class mode corner worst misses at]
    foreach class {setup hold} {
        dict for {scene entry} [dict get $figures $class] {
            regexp {^(.*)_([^_]+)$} $scene -> mode corner
            lassign $entry worst count at
            puts [format "  %-12s %-8s %-8s %12s %8d  %s" $class $mode $corner $worst $count $at]
        }
    }
    foreach kind {slew capacitance} {
        dict for {scene over} [dict get $figures $kind] {
            regexp {^(.*)_([^_]+)$} $scene -> mode corner
            set names [lmap entry [lrange $over 0 4] { format "%s %s/%s" {*}[lrange $entry 0 2] }]
            set worst [expr {[llength $over] ? [lindex $over 0 1] : "-"}]
            puts [format "  %-12s %-8s %-8s %12s %8d  %s" $kind $mode $corner $worst [llength $over] [join $names {, }]]
        }
    }
    dict for {scene clocks} [dict get $figures port_skew] {
        regexp {^(.*)_([^_]+)$} $scene -> mode corner
        dict for {clock entry} $clocks {
            lassign $entry worst mean counted at
            puts [format "  %-12s %-8s %-8s %12s %8s  %s (mean %s, %s)" port_skew $mode $corner $worst $counted $at $mean $clock]
        }
    }
}
