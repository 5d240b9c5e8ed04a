# ----------------------------------------------------------------------
# eco_timing.tcl
# Timing and electrical ECO loop on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set flow_scripts [file dirname [file normalize [info script]]]
source $flow_scripts/eco_report.tcl
source $flow_scripts/clock_trim.tcl
set trim [expr {[info exists ::env(ECO_TRIM)] && $::env(ECO_TRIM)}]

set project_dir $::env(ECO_PROJECT_DIR)
set config      $::env(ECO_SIGNOFF_CONFIG)
set corners     $::env(CORNERS)

# ----------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------

# Modes, their constraints and the database that sign-off reads
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
print("odb", config["files"]["odb"])
for mode in config["mode"]:
    print("mode", mode["name"], *mode["sdc"])
}
set modes {}
foreach line [split [exec python3 -c $reader $project_dir/$config] \n] {
    set words [lassign $line kind name]
    if {$kind eq "odb"} {
        set signoff_odb [file normalize $project_dir/$name]
    } elseif {$kind eq "mode"} {
        lappend modes $name
        set mode_sdc($name) [lmap file $words { file join $project_dir $file }]
    }
}

# Sign-off extracts each round from its own path, which must be this
# flow's final database
set final_odb [file normalize $::env(RESULTS_DIR)/6_final.odb]
if {$signoff_odb ne $final_odb} {
    utl::error FLW 981 "sign-off reads $signoff_odb, not $final_odb"
}

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------

foreach corner $corners {
    set libraries($corner) $::env([string toupper $corner]_LIB_FILES)
    foreach library $libraries($corner) {
        read_liberty $library
    }
}

# A later pass starts from the kept database of an earlier one, under a
# stem of its own
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
if {[info exists ::env(ECO_START)]} {
    set routed_input $::env(RESULTS_DIR)/${stem}_input.odb
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_START) $routed_input
} else {
    set routed_input $::env(RESULTS_DIR)/5_route_before_eco.odb
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $routed_input
}
log_cmd read_db $routed_input
set block [ord::get_db_block]

# Sign-off's extraction leaves a net that shares an instance's name
# without parasitics, so nets get the names that finish gives them
source $flow_scripts/final_names.tcl

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

proc extract_round {round} {
    global corners project_dir config final_odb stem
    set database $::env(RESULTS_DIR)/${stem}_round$round.odb
    write_db $database
    file copy -force $database $final_odb
    dict set ::round_databases $round $database

    # Fillers come out before the parasitics are read. Removed later, they
    # would leave the estimator with changed nets (EST-0104).
    remove_fillers

    set out $::env(ECO_SIGNOFF_OUT)_$round
    set start [clock seconds]
    catch {exec sh -c "cd $project_dir && signoff run $config --only parasitics --out $out -j $::env(NUM_CORES) 2>&1"} result
    puts $result
    if {![regexp -line {^PASS\s+parasitics} $result]} {
        utl::error FLW 982 "sign-off extraction of round $round failed"
    }
    utl::info FLW 983 "round $round extracted in [expr {[clock seconds] - $start}] s"

    foreach corner $corners {
        set files [glob -nocomplain $out/parasitics/${corner}_*.spef]
        if {[llength $files] != 1} {
            utl::error FLW 980 "no single $corner parasitics file in $out/parasitics"
        }
        set ::spef($corner) [lindex $files 0]
    }
}

# Sign-off extracts at nominal and scales capacitance by corner. The
# nets that repair creates are estimated with the same factor, which is
# read from the header of each corner's file.
proc capacitance_factor {file} {
    set handle [open $file]
    set header [read $handle 2000]
    close $handle
    if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+PF} $header -> factor]} {
        utl::error FLW 984 "no capacitance unit in $file"
    }
    return $factor
}

# Each scene reads its own copy, since the estimates that repair makes
# leave the scenes on parasitics that a named read no longer reaches.
# The estimator still holds the nets that routing changed, and the next
# repair stops on them (EST-0104) unless every net is estimated first.
proc read_parasitics {} {
    global corners modes
    set tech [ord::get_db_tech]
    estimate_parasitics -placement
    foreach corner $corners {
        set factor [capacitance_factor $::spef($corner)]
        foreach mode $modes {
            log_cmd read_spef -corner ${mode}_$corner $::spef($corner)
            set scene [sta::find_scene ${mode}_$corner]
            foreach layer [$tech getLayers] {
                if {[$layer getRoutingLevel] == 0} continue
                lassign [est::dblayer_wire_rc $layer] resistance capacitance
                est::set_layer_rc_cmd $layer $scene $resistance [expr {$capacitance * $factor}]
            }
            lassign $::signal_rc resistance capacitance
            est::set_h_wire_signal_rc_cmd $scene $resistance [expr {$capacitance * $factor}]
            est::set_v_wire_signal_rc_cmd $scene $resistance [expr {$capacitance * $factor}]
            lassign $::clock_rc resistance capacitance
            est::set_h_wire_clk_rc_cmd $scene $resistance [expr {$capacitance * $factor}]
            est::set_v_wire_clk_rc_cmd $scene $resistance [expr {$capacitance * $factor}]
        }
    }
}

# ----------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------

# The parasitics are read before the constraints, as sign-off reads
# them, because the port budgets count from the registers' mean clock
# arrival
foreach mode $modes {
    set_mode $mode
}
extract_round 0
foreach corner $corners {
    log_cmd read_spef -name $corner $::spef($corner)
}
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
    }
}

# Each mode with its own case analysis, not the flow's scan-free merge.
# set_mode does not return to a mode that exists, so the command mode is
# chosen through one of its scenes.
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    # The port budget helper refuses a second reference pin on a port,
    # and each mode's constraints set them anew
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
    foreach file $mode_sdc($mode) {
        log_cmd read_sdc $file
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Wire estimates at nominal, scaled to each scene's corner
source $::env(PLATFORM_DIR)/setRC.tcl
set first_scene [sta::find_scene [lindex [sta::scenes] 0]]
set signal_rc [list [est::wire_signal_resistance $first_scene] [est::wire_signal_capacitance $first_scene]]
set clock_rc  [list [est::wire_clk_resistance $first_scene] [est::wire_clk_capacitance $first_scene]]
read_parasitics

# ----------------------------------------------------------------------
# Repair, placement and routing
# ----------------------------------------------------------------------

# Instances by master and location, nets by their pins
proc snapshot {} {
    set instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    return [list $instances $nets]
}

# Weak drivers on long routed nets. Repair estimates a net that it
# changes from its Steiner tree, which misses the detours around the
# banks, so a net that crosses a bank row looked repaired and was not.
# Here each driver is judged on the extracted parasitics: on a net over
# a slew or capacitance limit in any scene, or on a failing setup path
# with a slow edge, a cell is sized up to the strongest of its kind, and
# a macro pin, a port and a gate with an edge over 0.8 ns or no stronger
# size get a buffer at their output. The cells are held from the repair
# that follows.
proc drive_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc drive_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc drive_stronger {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> family size]} {
        return {}
    }
    set limit [expr {[regexp {^sg13g2_(buf|inv)_$} $family] ? 8 : 99}]
    set best {}
    set best_size $size
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^[string map {. \\.} $family](\\d+)$" [$candidate getName] -> other]
                && $other > $best_size && $other <= $limit} {
                set best $candidate
                set best_size $other
            }
        }
    }
    return $best
}

# Nets with a pin over a slew or capacitance limit in any scene, and
# macro outputs (SRAM and tile pins) with a pin over nine tenths of its
# limit. The metal fill comes after the last pass and adds coupling to
# every long net: on the top's second layout an SRAM's B_DOUT[27] net,
# under the SRAM's 64 fF in the last pass, read 64.99 fF at sign-off's
# slow corner with the fill in, and on the third a tile output's net
# read 2.53 ns of slew at a register's D pin against its 2.507 ns.
# Nets into SRAM inputs are judged the same way: on the third layout a
# sg13g2_buf_1 that drives a BIST input of the twelve banks read 299.9 fF
# against its 300 fF after the last pass and 315.4 fF with the fill tied
# to ground, and each SRAM input now carries an antenna diode as well.
set ::macro_limit_share 0.9
proc drive_limit_nets {} {
    global block
    set nets [dict create]
    set index 0
    foreach scene [sta::scenes] {
        foreach kind {slew capacitance} {
            set file $::env(REPORTS_DIR)/${::stem}_drive_${kind}_$index.rpt
            foreach entry [eco_limits $scene $kind $file] {
                set pin [get_pins [lindex $entry 0]]
                if {$pin eq ""} continue
                # By the database's name, which keeps its escaped brackets
                dict set nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
            }
        }
        incr index
    }

    set near 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set sram [expr {[[$inst getMaster] getName] ne "bp_tile"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![$iterm isOutputSignal] && !($sram && [$iterm isInputSignal])} continue
            if {[dict exists $nets [$net getName]]} continue
            set sta_net [get_nets -of_objects [drive_pin $iterm]]
            foreach scene [sta::scenes] {
                foreach kind {capacitance slew} {
                    sta::redirect_string_begin
                    report_check_types -max_$kind -net $sta_net -scenes $scene -digits 6 -no_line_splits
                    set text [sta::redirect_string_end]
                    # A net with no limit on its pins (a tile output's
                    # capacitance) gives no report
                    if {[string trim $text] eq ""} continue
                    if {![regexp {\n\S+\s+(\S+)\s+(\S+)\s+\S+\s+\((MET|VIOLATED)\)} $text -> limit value]} {
                        utl::error FLW 936 "unparsed $kind check of [$net getName] in scene $scene: $text"
                    }
                    if {$value > $::macro_limit_share * $limit} {
                        dict set nets [$net getName] 1
                        incr near
                        break
                    }
                }
                if {[dict exists $nets [$net getName]]} break
            }
        }
    }
    utl::info FLW 937 "[dict size $nets] nets over a limit, $near of them macro outputs or SRAM inputs over [expr {round($::macro_limit_share * 100)}]% of a slew or capacitance limit"
    return $nets
}

# The tile's Liberty views (write_views.tcl) give each input a scalar
# setup and hold, written with no driver on the tile's inputs, so at the
# top a slow edge into a tile pin costs more than the view shows: on the
# top's third layout of this RTL scan_in[1] reached u_tile0 through two
# sg13g2_buf_2 at 0.95 ns of slew, the views gave the path +0.348 ns at
# the slow corner in func mode and flat timing -0.063 ns, 0.41 ns less.
# With ECO_TILE_INPUTS set, a net into a tile input whose driver's slack
# is under the worst slew at its tile pins counts as failing, which
# allows about twice that measured shortfall.
set ::tile_inputs [expr {[info exists ::env(ECO_TILE_INPUTS)] && $::env(ECO_TILE_INPUTS)}]
proc drive_tile_input_short {loads driver} {
    if {!$::tile_inputs || $driver eq "NULL"} {
        return 0
    }
    set tile_pins {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] eq "bp_tile"} {
            lappend tile_pins [drive_pin $iterm]
        }
    }
    if {![llength $tile_pins]} {
        return 0
    }
    set slack [get_property [drive_pin $driver] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        return 0
    }
    set slew [drive_worst_slew $tile_pins]
    if {$slack >= $slew} {
        return 0
    }
    utl::info FLW 938 "[[$driver getInst] getName] drives a tile input at [format %.3f $slew] ns of slew with [format %.3f $slack] ns of slack"
    incr ::tile_input_nets
    return 1
}

# A slow net counts as failing below this setup slack (ECO_DRIVE_MARGIN,
# in ns, 0 unless set). The fill comes after the last pass and slows the
# worst paths: on the top's third layout the path from bist_en, +0.026 ns
# after the last pass, read -0.013 ns with every fill shape tied to
# ground.
set ::drive_slack_margin [expr {[info exists ::env(ECO_DRIVE_MARGIN)] ? $::env(ECO_DRIVE_MARGIN) : 0.0}]
proc drive_step {round} {
    global block
    set limit_nets [drive_limit_nets]
    set ::tile_input_nets 0
    set replacements {}
    set reach [ord::microns_to_dbu 20]
    set held {}
    set resized 0
    set buffered 0
    set index 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(clock|clkbuf|clkload)} [[$driver getInst] getName]]} continue
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found driver_x driver_y
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set driver_x [$box xMin]
            set driver_y [$box yMin]
        }

        # Loads, with the antenna diodes away from the driver
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lassign [$iterm getAvgXY] found x y
                if {abs($x - $driver_x) + abs($y - $driver_y) < $reach} continue
            }
            if {[[$iterm getMTerm] getName] in {CLK GATE}} {
                set clocked 1
            }
            lappend loads $iterm
        }
        if {$clocked || ![llength $loads]} continue
        set load_pins [lmap iterm $loads { drive_pin $iterm }]
        set over [expr {[dict exists $limit_nets [$net getName]] || [drive_tile_input_short $loads $driver]}]
        set slew [drive_worst_slew $load_pins]
        set failing 0
        if {!$over} {
            if {$slew < 0.5 || $driver eq "NULL"} continue
            set slack [get_property [drive_pin $driver] slack_max]
            if {$slack eq "" || $slack >= $::drive_slack_margin} continue
        }

        set buffer 1
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
            set inst [$driver getInst]
            set stronger [drive_stronger [$inst getMaster]]
            if {$stronger ne {}} {
                lappend replacements [list [$inst getName] [$stronger getName]]
                lappend ::drive_nets [$net getName]
                incr resized
            }
            lappend held [$inst getName]
            # A gate already at its strongest size gets the buffer too: on
            # the top's third layout a sg13g2_nand2_2 from dr_tready drove
            # 132 fF at 0.65 ns of slew on the last setup misses
            set buffer [expr {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
                              && ($slew >= 0.8 || $stronger eq {})}]
        }
        if {$buffer} {
            set new [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins \
                -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
                -buffer_name eco_drive${round}_$index -net_name eco_drive${round}_${index}_net]
            lappend held [get_full_name $new]
            foreach iterm [[sta::sta_to_db_inst $new] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend ::drive_nets [[$iterm getNet] getName]
                }
            }
            incr buffered
            incr index
        }
    }
    # A cell swap that the resizer makes outside its own repair leaves
    # the swapped cell's nets invalid in the estimator, and the next
    # buffer insertion then stopped on them (EST-0104). So the drivers are
    # sized up after every buffer is in, and the nets are estimated and
    # the round's parasitics read again.
    foreach entry $replacements {
        replace_cell {*}$entry
    }
    if {[llength $replacements]} {
        read_parasitics
    }
    if {[llength $held]} {
        set_dont_touch [get_cells $held]
    }
    utl::info FLW 991 "round $round: $resized drivers sized up and $buffered buffers added on slow routed nets, [dict size $limit_nets] nets over a limit, $::tile_input_nets into tile inputs"
    return $held
}

# Clock nets whose far sinks see a slow edge. The builder sometimes hangs
# sinks on an upper net of its tree beside its leaf buffers, and such a
# net can reach 250 ps of slew at the typical corner. The sinks farther
# from the driver than half the net's reach get a sg13g2_buf_16 at their
# centre. The scenes hold the slow and fast corners only, so a slow-corner
# threshold stands for the typical corner's 150 ps limit: on the sixth top
# layout's extraction a clock net read 0.202 ns slow for 0.160 ns typical
# (a ratio of 1.26), and 0.22 ns let it through. 0.18 ns slow stands for
# about 143 ps typical, and the trim passes use it (ECO_CLOCK_SLEW); the
# drive passes before them keep 0.22 ns, with which they were built.
set ::clock_slew_threshold [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.22}]
proc drive_clock_step {round} {
    global block
    set held {}
    set moves {}
    set reconnects {}
    set index 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        set sinks {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set clocked 1
            }
            lappend sinks $iterm
        }
        if {!$clocked || [llength $sinks] < 2} continue
        set pins [lmap iterm $sinks { drive_pin $iterm }]
        if {[drive_worst_slew $pins] < $::clock_slew_threshold} continue

        lassign [$driver getAvgXY] found driver_x driver_y
        set reach 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        # A sink of a cell that the drive step held cannot move to a new
        # buffer (ODB-1211, then RSZ-3006), so it stays on the net
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2
                    && ![[$iterm getInst] isDoNotTouch]} {
                lappend far [drive_pin $iterm]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        # With the trim, a buffer far from every one of its sinks moves to
        # their centre, where its own wire is short and its input net
        # carries the distance
        if {$::trim && [llength $far] == [llength $sinks]
                && [trim_is_buffer [$driver getInst]]} {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $sinks {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lappend moves [list [$driver getInst] [expr {round($sum_x / [llength $sinks])}] \
                [expr {round($sum_y / [llength $sinks])}]]
            lappend held [[$driver getInst] getName]
            incr moved
            continue
        }
        if {![llength $far] || [llength $far] == [llength $sinks]} continue
        set x [ord::dbu_to_microns [expr {round($sum_x / [llength $far])}]]
        set y [ord::dbu_to_microns [expr {round($sum_y / [llength $far])}]]
        set new [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -location [list $x $y] \
            -buffer_name eco_clock${round}_$index -net_name eco_clock${round}_${index}_net]
        # With the clock trim, the buffer stands beside a buffering driver
        # (clock_trim.tcl), so that its sinks keep their stage count
        set driver_inst [$driver getInst]
        if {$::trim && [trim_is_buffer $driver_inst]} {
            set upper [[$driver_inst findITerm A] getNet]
            if {[llength [trim_loads $upper]] < 8} {
                lappend reconnects [list [[sta::sta_to_db_inst $new] findITerm A] $upper]
            }
        }
        lappend held [get_full_name $new]
        incr index
    }
    # An edit made in the database leaves the edited nets invalid in the
    # estimator, and the next buffer insertion stopped on them (EST-0104),
    # so the moves and the new buffers' inputs beside their drivers are
    # made after every buffer is in, and the parasitics are read again
    foreach entry $moves {
        lassign $entry inst x y
        $inst setLocation $x $y
    }
    foreach entry $reconnects {
        lassign $entry input upper
        $input disconnect
        $input connect $upper
    }
    if {[llength $moves] || [llength $reconnects]} {
        read_parasitics
    }
    if {[llength $held]} {
        set_dont_touch [get_cells $held]
    }
    utl::info FLW 992 "round $round: $index clock buffers added before far sinks, $moved moved to their sinks"
    return $held
}

# Hold misses on the extracted parasitics get a delay cell before the
# endpoint. Hold repair times the nets it touches on Steiner estimates,
# on which an SRAM BIST pin 10 ps short after the trim read +0.052 ns,
# so it left the pin as it was. Only endpoints with over 1 ns of setup
# slack in every scene are taken.
proc hold_delay_step {round} {
    set ends [dict create]
    foreach scene [sta::scenes] {
        foreach end [find_timing_paths -path_delay min -scenes $scene \
                         -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
            if {[$end slack] < 0.0} {
                dict set ends [sta::get_full_name [$end pin]] 1
            }
        }
    }
    set held {}
    set index 0
    foreach name [dict keys $ends] {
        set pin [get_pins $name]
        set setup inf
        foreach scene [sta::scenes] {
            set path [find_timing_paths -path_delay max -scenes $scene -to $pin]
            if {[llength $path]} {
                # Path slack is in seconds
                set setup [expr {min($setup, [[lindex $path 0] slack] * 1e9)}]
            }
        }
        if {$setup < 1.0} {
            utl::warn FLW 994 [format "round %d: hold miss at %s left, setup slack %.3f ns" $round $name $setup]
            continue
        }
        set new [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -buffer_name eco_hold${round}_$index -net_name eco_hold${round}_${index}_net]
        lappend held [get_full_name $new]
        incr index
    }
    if {[llength $held]} {
        set_dont_touch [get_cells $held]
    }
    utl::info FLW 993 "round $round: $index delay cells before hold misses"
    return $held
}

# The reset tree from the rst_n port. The level's own check times rst_n
# against the clock at each register, which leaves its tree weak (buf_1
# stages with up to 1 ns of slew in the tile). In capture mode the top
# drives rst_n from its port past the synchronizers, and the whole path,
# top and tile, has one period from the port's bound with no clock latency
# (the top's constraints). Each buffer of the tree is sized to
# sg13g2_buf_8 and held from the repair that follows (ECO_RESET_TREE).
# The tree's nets are held through hold repair too: it judges the resized
# nets on estimates, and on the tile it put a 0.775 ns delay cell in front
# of the tree for a removal miss that the extraction does not show (run
# record Reset Path in Flat Timing). The round's extraction then times
# removal on the routed tree.
set ::reset_tree [expr {[info exists ::env(ECO_RESET_TREE)] && $::env(ECO_RESET_TREE)}]
proc reset_tree_step {round} {
    global block
    set port [$block findBTerm rst_n]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 995 "no rst_n port with a net"
    }
    # The tree's buffers, by name, before any is swapped
    set tree {}
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
            if {[$inst getName] in $tree} continue
            lappend tree [$inst getName]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    set ::reset_nets [list [[$port getNet] getName]]
    foreach name $tree {
        foreach out [[$block findInst $name] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend ::reset_nets [[$out getNet] getName]
            }
        }
    }
    set resized 0
    foreach name $tree {
        set master [[[$block findInst $name] getMaster] getName]
        regexp {^sg13g2_buf_(\d+)$} $master -> size
        if {$size < 8} {
            replace_cell $name sg13g2_buf_8
            incr resized
        }
    }
    if {[llength $tree]} {
        set_dont_touch [get_cells $tree]
    }
    set_dont_touch [get_nets $::reset_nets]
    utl::info FLW 996 "round $round: reset tree of [llength $tree] buffers and [llength $::reset_nets] nets, $resized sized to sg13g2_buf_8"
    return $tree
}

# Antenna diodes for gates that the routed ECO adds. The diodes at the
# tiles' boundary are placed before global routing
# (top_pre_global_route.tcl), so a buffer that a later pass puts on a net
# from a tile output has none. Each gate on such a net gets a diode in the
# next row beyond it, seen from the tile's pin, with the diode's pin over
# the gate's: the route comes in to the gate's pin from the tile's side,
# and the diode joins it there on Metal2, the vertical metal, no later
# than the tile's pin. A diode put at the gate or at the tile's pin lands
# beside the gate in the same row, where the router joins it over Metal3
# (run record Rebuild on the Current Machine, sections 11 and 13).
# Gates named in ECO_DIODE_GATES get one the same way, although their net
# has a diode: the list is the port diode check's misses on the pass's
# input, where a diode stands away from its gate and the router joined it
# over Metal3 (flow/Makefile, top-eco).
# SRAM inputs named in ECO_DIODE_PINS get a diode beside the
# pin: the kit's deck counts a driver that only a higher metal joins, and
# the stricter form of it marks their gates inside the SRAM (same record,
# sections 9 and 13).
set ::diodes [expr {[info exists ::env(ECO_DIODES)] && $::env(ECO_DIODES)}]
proc gate_diode_place {gate tile_pin diode_pin_x} {
    set net [$gate getNet]
    set pin_y [[$tile_pin getBBox] yCenter]
    set gate_inst [$gate getInst]
    set gate_y [lindex [$gate_inst getLocation] 1]
    set row_height [[$gate_inst getMaster] getHeight]
    set step [expr {$pin_y < $gate_y ? $row_height : -$row_height}]
    set x [expr {[[$gate getBBox] xCenter] - $diode_pin_x}]
    return [list $net $x [expr {$gate_y + $step}]]
}

proc diode_step {round} {
    global block
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    # x of the middle of the diode's pin in its cell
    set diode_pin_x [[[$master findMTerm A] getBBox] xCenter]
    set added 0
    set index 0
    set places {}
    set placed_gates [dict create]

    # Gates on nets from tile outputs that carry no diode
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bp_tile"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set gates {}
            set protected 0
            foreach other [$net getITerms] {
                set master_name [[[$other getInst] getMaster] getName]
                if {$master_name eq "sg13g2_antennanp"} {
                    set protected 1
                } elseif {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                    lappend gates $other
                }
            }
            if {$protected} continue
            foreach gate $gates {
                lappend places [gate_diode_place $gate $iterm $diode_pin_x]
                dict set placed_gates $gate 1
            }
        }
    }

    # Named gates, each beside its tile output
    if {[info exists ::env(ECO_DIODE_GATES)]} {
        set handle [open $::env(ECO_DIODE_GATES)]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> inst_name pin_name]} {
                utl::error FLW 932 "unparsed line in $::env(ECO_DIODE_GATES): $line"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                utl::error FLW 933 "no instance $inst_name for a gate diode"
            }
            set gate [$inst findITerm $pin_name]
            if {$gate eq "NULL" || [$gate getNet] eq "NULL"} {
                utl::error FLW 934 "no connected pin $inst_name/$pin_name for a gate diode"
            }
            set tile_pin NULL
            foreach other [[$gate getNet] getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "bp_tile"} {
                    set tile_pin $other
                }
            }
            if {$tile_pin eq "NULL"} {
                utl::error FLW 935 "$inst_name/$pin_name is not on a net from a tile output"
            }
            # A gate of the first group is listed too, and gets one diode
            if {[dict exists $placed_gates $gate]} continue
            lappend places [gate_diode_place $gate $tile_pin $diode_pin_x]
            dict set placed_gates $gate 1
        }
        close $handle
    }

    # Named SRAM inputs
    if {[info exists ::env(ECO_DIODE_PINS)]} {
        set handle [open $::env(ECO_DIODE_PINS)]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            lassign $line inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                utl::error FLW 940 "no instance $inst_name for a diode"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 941 "no connected pin $inst_name/$pin_name for a diode"
            }
            set box [$iterm getBBox]
            lappend places [list [$iterm getNet] [$box xMin] [expr {[$box yMin] - 4000}]]
        }
        close $handle
    }

    foreach place $places {
        lassign $place net x y
        while {[$block findInst eco_antenna_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master eco_antenna_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    global_connect
    utl::info FLW 942 "round $round: $added antenna diodes added"
    return {}
}

proc repair_round {round} {
    global block flow_scripts
    set start [clock seconds]
    sta::set_cmd_scene [sta::find_scene [lindex [sta::scenes] 0]]
    lassign [snapshot] instances_before nets_before

    # Repair on the extracted parasitics. The nets that repair creates or
    # changes are estimated from their Steiner trees at each scene's
    # corner, so new buffers are sized on their own wires. The global
    # router stays out of the repair: its routes, rebuilt from the saved
    # guides, miss pins on some nets (RSZ-0074, GRT-0703).
    # The trim edits the database directly, which leaves the estimator
    # with invalid nets (EST-0104), so every net is estimated and the
    # round's parasitics are read again; the changed nets keep their old
    # parasitics until the next extraction
    if {$::trim} {
        clock_trim $round
        read_parasitics
    }
    set held {}
    if {$::reset_tree} {
        lappend held {*}[reset_tree_step $round]
        read_parasitics
    }
    set ::drive_nets {}
    if {[info exists ::env(ECO_DRIVE)] && $::env(ECO_DRIVE)} {
        lappend held {*}[drive_step $round]
    }
    if {[info exists ::env(ECO_DRIVE)] && $::env(ECO_DRIVE) >= 2} {
        lappend held {*}[drive_clock_step $round]
    }
    if {[info exists ::env(ECO_HOLD_DELAY)] && $::env(ECO_HOLD_DELAY)} {
        lappend held {*}[hold_delay_step $round]
    }
    # The nets whose drivers the drive step sized up or buffered, judged
    # on the extraction, are held from the setup repair as well. Left
    # free, the repair, which sees them on Steiner estimates, put a
    # sg13g2_buf_1 in front of the same eight reset loads (0.25 pF routed)
    # after each sizing, pass after pass, and the capture reset path fell
    # from -0.68 to -1.46 ns.
    set drive_held {}
    if {[llength $::drive_nets]} {
        set drive_held [get_nets -quiet $::drive_nets]
    }
    if {[llength $drive_held]} {
        set_dont_touch $drive_held
    }
    utl::info FLW 997 "round $round: [llength $drive_held] of [llength $::drive_nets] driven nets held from the setup repair"
    # The diodes pass leaves the design repair out (ECO_DESIGN_REPAIR=0):
    # on the new top, without the drive step's held nets, its buffering
    # put a sg13g2_buf_1 before the capture reset path's eight loads again
    # (-1.693 ns). The passes judge slew and capacitance on the extraction.
    est::set_parasitics_src placement
    if {![info exists ::env(ECO_DESIGN_REPAIR)] || $::env(ECO_DESIGN_REPAIR)} {
        log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    }
    # Each repair starts from a fresh placement estimate and the round's
    # extraction. Buffer removal and rebuffering are left out of the setup
    # repair; the drive steps and the design repair above put in the
    # routed ECO's buffers. In the repair pass after the trim passes of
    # the new top the setup repair crashed even so, in the global
    # router's callbacks (signal 11 in GlobalRouter::getPinGridPositions
    # from UnbufferMove and BufferMove, and in addDirtyNet from a pin swap
    # and from a cell swap), so the passes after the trims leave it out
    # (ECO_SETUP_REPAIR=0) and take setup misses by their drive steps.
    read_parasitics
    est::set_parasitics_src placement
    if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
        log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
            -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -skip_buffering -verbose
    } else {
        utl::info FLW 998 "round $round: no setup repair (ECO_SETUP_REPAIR=0)"
    }

    # Hold repair puts its buffers in front of a net's loads, and stops
    # (RSZ-3009) where every load is held
    if {[llength $held]} {
        unset_dont_touch [get_cells $held]
    }
    if {[llength $drive_held]} {
        unset_dont_touch $drive_held
    }
    read_parasitics
    est::set_parasitics_src placement
    log_cmd repair_timing -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    if {$::reset_tree} {
        unset_dont_touch [get_nets $::reset_nets]
    }
    utl::info FLW 985 "round $round repaired in [expr {[clock seconds] - $start}] s"

    # Diodes after the repair, so that its new gates are judged too
    if {$::diodes} {
        diode_step $round
    }

    # Placement of new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $instances_before $name]} continue
        if {[dict get $instances_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets to route again
    lassign [snapshot] instances_after nets_after
    set changed_cells 0
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $instances_before $name]
            && [dict get $instances_before $name] eq [dict get $instances_after $name]} continue
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    set removed 0
    dict for {name entry} $instances_before {
        if {![dict exists $instances_after $name]} {
            incr removed
        }
    }
    utl::info FLW 986 "round $round: $changed_cells cells new, resized or moved, $removed removed, [dict size $changed] nets to route"

    # Global routing of the changed nets alone
    source $flow_scripts/pre_global_route.tcl
    dict for {name _} $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
    }
    log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)

    # The router keeps its list of nets to route, and the antenna repair
    # below would see only those and crash on a diode's net (GRT
    # addDirtyNet), so every other net is listed again
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
            grt::add_net_to_route $net
        }
    }

    # Detailed routing
    source $flow_scripts/pre_detail_route.tcl
    set route_args [list -output_drc $::env(REPORTS_DIR)/${::stem}_drc.rpt -verbose 1]
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    log_cmd detailed_route {*}$route_args

    # Rerouted nets can break the antenna rule again
    for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
        repair_antennas
        log_cmd detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${::stem}_antennas.log
    if {![design_is_routed]} {
        utl::error FLW 987 "round $round left unrouted nets"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    source $flow_scripts/final_names.tcl
    utl::info FLW 988 "round $round placed and routed in [expr {[clock seconds] - $start}] s"
}

# ----------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------

# A pass with the clock trim runs its first round on a clean database
# too and keeps it, since the trim is its purpose; later rounds repair
# what it leaves, slow register clock pins included, and are kept only
# when better
set best_round 0
set best [eco_report 0]
if {$trim} {
    trim_report 0
    dict incr best misses [trim_clock_slews 0]
}
set round 0
while {([dict get $best misses] > 0 || (($trim || $::reset_tree || $::diodes || $::tile_inputs) && $round == 0)) && $round < $::env(ECO_ROUNDS)} {
    incr round
    repair_round $round
    extract_round $round
    read_parasitics
    set figures [eco_report $round]
    if {$trim} {
        trim_report $round
        dict incr figures misses [trim_clock_slews $round]
    }
    if {!(($trim || $::reset_tree || $::diodes || $::tile_inputs) && $round == 1) && ![eco_better $figures $best]} break
    set best_round $round
    set best $figures
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

utl::info FLW 989 "ECO keeps round $best_round of $round"
eco_summary $best_round $best
file copy -force [dict get $::round_databases $best_round] $::env(RESULTS_DIR)/5_route.odb
