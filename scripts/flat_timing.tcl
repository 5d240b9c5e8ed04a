# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its four tiles
# ----------------------------------------------------------------------

# sta takes no script arguments, so settings come from the environment:
# FLAT_CORNER (slow, fast), SIGNOFF_MODE (func, shift, capture), the
# netlists and SPEF of both levels (FLAT_*_SPEF=none reads no parasitics),
# and FLAT_SKEW_MAX in ns. The default netlists are written from each
# level's 6_final.odb by timing_netlist.tcl, with their antenna diodes.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc cannot_run {text} {
    puts "flat_timing: CANNOT RUN, $text"
    exit 2
}

set top_results  build/flow/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base
set tile_results build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base
set corner       [setting FLAT_CORNER slow]
set mode         [setting SIGNOFF_MODE func]
set top_netlist  [setting FLAT_TOP_NETLIST build/layoutcheck/hesdin_bp_6_final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/layoutcheck/bp_tile_6_final.v]
set top_spef     [setting FLAT_TOP_SPEF $top_results/6_final.spef]
set tile_spef    [setting FLAT_TILE_SPEF $tile_results/6_final.spef]
set skew_max     [setting FLAT_SKEW_MAX 0.6]
set tiles        {u_tile0 u_tile1 u_tile2 u_tile3}
set ::env(SIGNOFF_MODE) $mode

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

set kit_lib  [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram_lib [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
switch $corner {
    slow {
        set libraries [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $sram_lib/${sram}_slow_1p08V_125C.lib]
    }
    fast {
        # The SRAM's fast Liberty is characterized at -55 C, the kit's at -40 C
        set libraries [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $sram_lib/${sram}_fast_1p32V_m55C.lib]
    }
    default {
        cannot_run "unknown corner $corner"
    }
}

set inputs [concat $libraries [list $top_netlist $tile_netlist]]
foreach spef [list $top_spef $tile_spef] {
    if {$spef ne "none"} {
        lappend inputs $spef
    }
}
foreach path $inputs {
    if {![file readable $path]} {
        cannot_run "no file $path"
    }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design hesdin_bp

# Each tile must come from its netlist, never from a Liberty black box
foreach tile $tiles {
    set cells [llength [get_cells -quiet $tile/*]]
    if {$cells == 0} {
        cannot_run "$tile has no cells from $tile_netlist"
    }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set spef_levels {}
if {$top_spef ne "none"} {
    read_spef $top_spef
    lappend spef_levels top
}
if {$tile_spef ne "none"} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    lappend spef_levels tiles
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/hesdin_bp.sdc

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------

# A driver without parasitics is accepted only where it times nothing: a
# constant in this mode (tie cells, scan enable) or a net without loads
# (the tree's dummy loads).
proc times_nothing {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return 0
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    # An output without a net comes back as NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] <= 1}]
}

if {[llength $spef_levels] == 0} {
    set parasitics "no SPEF, wires without load: an estimate"
} elseif {[llength $spef_levels] == 1} {
    set parasitics "SPEF of the $spef_levels only, other wires without load: an estimate"
} else {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set reported 0
    set drivers  0
    set accepted 0
    set open     {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
            incr reported $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            incr drivers
            if {[times_nothing $name]} {
                incr accepted
            } else {
                lappend open $name
            }
        } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
            cannot_run "unparsed line in the annotation report: $line"
        }
    }
    if {$drivers != $reported} {
        cannot_run "annotation report lists $drivers drivers, counts $reported"
    }
    if {[llength $open]} {
        cannot_run "[llength $open] drivers without parasitics, first [lrange $open 0 9]"
    }
    set parasitics "SPEF of both levels, $accepted constant or unloaded drivers without parasitics"
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
    cannot_run "no constrained path"
}

report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# ----------------------------------------------------------------------
# Clock arrival spread
# ----------------------------------------------------------------------

# Late arrival of the rising edge of clk at the clock pin of every
# flip-flop and SRAM, top and tiles alike. Latches and clock gates are
# left out.
set pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
    cannot_run "no register clock pins of clk"
}
set earliest 1e30
set latest   -1e30
set in_tiles 0
set range    [dict create tiles {1e30 -1e30} top {1e30 -1e30}]
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        cannot_run "no arrival at [get_full_name $pin]"
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    set level top
    if {[string match u_tile* [get_full_name $pin]]} {
        incr in_tiles
        set level tiles
    }
    lassign [dict get $range $level] low high
    dict set range $level [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}
set skew [expr {$latest - $earliest}]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set misses {}
if {$setup_wns < 0} {
    lappend misses [format "setup slack %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
    lappend misses [format "hold slack %.3f ns" $hold_wns]
}
if {$skew > $skew_max} {
    lappend misses [format "clock arrival spread %.3f ns over %.3f ns" $skew $skew_max]
}

puts "netlists     $top_netlist, $tile_netlist"
puts "parasitics   $parasitics"
puts [format "setup        WNS %8.3f ns  TNS %10.3f ns" $setup_wns $setup_tns]
puts [format "hold         WNS %8.3f ns  TNS %10.3f ns" $hold_wns $hold_tns]
puts [format "clock spread %.3f ns over %d register clock pins (%d in tiles), %.3f ns at %s to %.3f ns at %s" \
          $skew [llength $pins] $in_tiles $earliest $earliest_pin $latest $latest_pin]
dict for {level bounds} $range {
    puts [format "arrival %-5s %.3f to %.3f ns" $level {*}$bounds]
}
foreach text $misses {
    puts "MISS $text"
}
puts [format "flat_timing %s %s: %s setup %.3f hold %.3f spread %.3f" $corner $mode \
          [expr {[llength $misses] ? "FAIL" : "PASS"}] $setup_wns $hold_wns $skew]
exit [expr {[llength $misses] ? 1 : 0}]
