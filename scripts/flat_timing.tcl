# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its four tiles
# ----------------------------------------------------------------------

# sta takes no script arguments, so settings come from the environment:
# FLAT_CORNER (slow, fast), SIGNOFF_MODE (func, shift, capture), each
# level's sign-off output folder (FLAT_TOP_SIGNOFF, FLAT_TILE_SIGNOFF) and
# FLAT_SKEW_MAX in ns. FLAT_*_NETLIST and FLAT_*_SPEF replace single files
# (FLAT_*_SPEF=none reads no parasitics).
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

set corner       [setting FLAT_CORNER slow]
set mode         [setting SIGNOFF_MODE func]
set top_signoff  [setting FLAT_TOP_SIGNOFF build/signoff/hesdin_bp]
set tile_signoff [setting FLAT_TILE_SIGNOFF build/signoff/bp_tile]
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
        set extraction slow_1p08V_125C
    }
    fast {
        # The SRAM's fast Liberty is characterized at -55 C, the kit's at -40 C
        set libraries [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $sram_lib/${sram}_fast_1p32V_m55C.lib]
        set extraction fast_1p32V_m40C
    }
    default {
        cannot_run "unknown corner $corner"
    }
}

# Sign-off extracts with maximum RC for the slow corner and minimum RC for
# the fast one, so each corner reads its own SPEF
set top_netlist  [setting FLAT_TOP_NETLIST $top_signoff/layout/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST $tile_signoff/layout/final.v]
set top_spef     [setting FLAT_TOP_SPEF $top_signoff/parasitics/$extraction.spef]
set tile_spef    [setting FLAT_TILE_SPEF $tile_signoff/parasitics/$extraction.spef]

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

# Any error or warning while an input is read stops the run, because a
# SPEF of another design or netlist is read with warnings alone.
proc read_input {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} error]
    set text [sta::redirect_string_end]
    set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {$failed} {
        cannot_run "$args failed: $error"
    }
    if {[llength $messages]} {
        cannot_run "[llength $messages] messages from $args, first: [lindex $messages 0]"
    }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach library $libraries {
    read_input read_liberty $library
}
read_input read_verilog $top_netlist
read_input read_verilog $tile_netlist
read_input link_design hesdin_bp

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
    read_input read_spef $top_spef
    lappend spef_levels top
}
if {$tile_spef ne "none"} {
    foreach tile $tiles {
        read_input read_spef -path $tile $tile_spef
    }
    lappend spef_levels tiles
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_input read_sdc constraints/hesdin_bp.sdc

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------

# A driver without parasitics is accepted only where its net has no load:
# an unread input port (the AXI4-Lite byte-address bits), a tree's dummy
# load, or a net that ends at a tile port unread inside the tile. Each one
# is listed by name. Any other driver without parasitics stops the run.
proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        cannot_run "annotation report names $name, which is no pin"
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

if {[llength $spef_levels] == 0} {
    set parasitics "no SPEF, wires without load: an estimate"
} elseif {[llength $spef_levels] == 1} {
    set parasitics "SPEF of the $spef_levels only, other wires without load: an estimate"
} else {
    # with_output_to_variable would hide an error of the report
    sta::redirect_string_begin
    set failed [catch {report_parasitic_annotation -report_unannotated} error]
    set annotation [sta::redirect_string_end]
    if {$failed} {
        cannot_run "report_parasitic_annotation failed: $error"
    }
    set totals   0
    set reported 0
    set drivers  0
    set ports    {}
    set unloaded {}
    set loaded   {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
            incr totals
            incr reported $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            incr drivers
            set loads [load_count $name]
            if {$loads > 0} {
                lappend loaded "$name ($loads loads)"
            } elseif {[[sta::find_pin $name] is_top_level_port]} {
                lappend ports $name
            } else {
                lappend unloaded $name
            }
        } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
            cannot_run "unparsed line in the annotation report: $line"
        }
    }
    if {$totals != 2} {
        cannot_run "annotation report gives $totals of its 2 totals"
    }
    if {$drivers != $reported} {
        cannot_run "annotation report lists $drivers drivers, counts $reported"
    }
    foreach name [concat $ports $unloaded] {
        puts "no load, no parasitics: $name"
    }
    puts [format "unloaded drivers without parasitics: %d (%d input ports, %d cell outputs)" \
              [expr {[llength $ports] + [llength $unloaded]}] [llength $ports] [llength $unloaded]]
    puts "input ports without load: [join $ports {, }]"
    if {[llength $loaded]} {
        foreach text $loaded {
            puts "loaded, no parasitics: $text"
        }
        cannot_run "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
    }
    set parasitics [format "SPEF of both levels, %d unloaded drivers without parasitics (%d input ports)" \
                        [expr {[llength $ports] + [llength $unloaded]}] [llength $ports]]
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

# Worst endpoint of one check and the number of endpoints that fail it
proc worst_end {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        cannot_run "no $side path"
    }
    # The next search frees these paths, so the names are taken first
    set end   [get_full_name [get_property [lindex $ends 0] endpoint]]
    set start [get_full_name [get_property [lindex $ends 0] startpoint]]
    set failing {}
    foreach one [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0] {
        dict set failing [get_full_name [get_property $one endpoint]] 1
    }
    set in_tiles [llength [lsearch -all -glob [dict keys $failing] u_tile*]]
    return [list $end $start [dict size $failing] $in_tiles]
}

lassign [worst_end max] setup_end setup_start setup_failing setup_in_tiles
lassign [worst_end min] hold_end hold_start hold_failing hold_in_tiles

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
# Paths through asynchronous clears
# ----------------------------------------------------------------------

# OpenSTA leaves the clear-to-output arcs of registers out unless
# sta_preset_clear_arcs_enabled is set, so a path from a reset through an
# asynchronous clear has no check of its own. With the arcs followed, such
# paths that end at a port or at a register of the other clock are held to
# their budgets. Those that end at a register of their own clock are given
# for information: that register is held by the same reset, takes it
# through D at the same edge, or has no reset and no defined value until
# written.
# Clear pins and data pins of the registers of one clock. A clear pin is
# also a recovery endpoint, which the main checks time, so the data pins
# leave it out.
proc register_pins {clock kind} {
    set kept {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered]] {
        set name [get_property $pin lib_pin_name]
        set clear [expr {$name in {RESET_B SET_B}}]
        if {$kind eq "clear" ? $clear : !$clear && [get_property $pin direction] eq "input"
                && $name ni {CLK GATE}} {
            lappend kept $pin
        }
    }
    if {[llength $kept] == 0} {
        cannot_run "no $kind pins of the registers of $clock"
    }
    return $kept
}
set core_clears [register_pins clk clear]
set axil_clears [register_pins axil_clk clear]
set core_data   [register_pins clk data]
set axil_data   [register_pins axil_clk data]
set sta_preset_clear_arcs_enabled 1

# Worst path among those that the options select: slack, endpoint and
# startpoint, or "none" where no such path exists
proc clear_worst {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            cannot_run "clear-arc path without a slack"
        }
        if {$worst eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]] \
                           [get_full_name [get_property $end startpoint]]]
        }
    }
    return $worst
}

# Each group is named by the clock of the cleared register and of the end
set clear_groups [list \
    ports         held [list -through [concat $core_clears $axil_clears] -to [all_outputs]] \
    clk_to_axil   held [list -through $core_clears -to $axil_data] \
    axil_to_clk   held [list -through $axil_clears -to $core_data] \
    clk_to_clk    info [list -through $core_clears -to $core_data] \
    axil_to_axil  info [list -through $axil_clears -to $axil_data]]
set clear_lines  {}
set clear_misses {}
foreach {group use options} $clear_groups {
    foreach side {max min} {
        set worst [clear_worst $side {*}$options]
        set check [dict get {max setup min hold} $side]
        if {$worst eq "none"} {
            lappend clear_lines [format "clear arcs   %-12s %-5s no path (%s)" $group $check $use]
            continue
        }
        lassign $worst slack end start
        lappend clear_lines [format "clear arcs   %-12s %-5s slack %8.3f ns at %s from %s (%s)" \
                                 $group $check $slack $end $start $use]
        if {$use eq "held" && $slack < 0} {
            lappend clear_misses [format "clear-arc %s slack %.3f ns, %s to %s" $check $slack $group $end]
        }
    }
}
set sta_preset_clear_arcs_enabled 0

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set misses $clear_misses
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
puts "spef         $top_spef, $tile_spef"
puts "parasitics   $parasitics"
puts [format "setup        WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints (%d in tiles), worst %s from %s" \
          $setup_wns $setup_tns $setup_failing $setup_in_tiles $setup_end $setup_start]
puts [format "hold         WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints (%d in tiles), worst %s from %s" \
          $hold_wns $hold_tns $hold_failing $hold_in_tiles $hold_end $hold_start]
puts [format "clock spread %.3f ns over %d register clock pins (%d in tiles), %.3f ns at %s to %.3f ns at %s" \
          $skew [llength $pins] $in_tiles $earliest $earliest_pin $latest $latest_pin]
dict for {level bounds} $range {
    puts [format "arrival %-5s %.3f to %.3f ns" $level {*}$bounds]
}
foreach line $clear_lines {
    puts $line
}
foreach text $misses {
    puts "MISS $text"
}
puts [format "flat_timing %s %s: %s setup %.3f hold %.3f spread %.3f" $corner $mode \
          [expr {[llength $misses] ? "FAIL" : "PASS"}] $setup_wns $hold_wns $skew]
exit [expr {[llength $misses] ? 1 : 0}]
