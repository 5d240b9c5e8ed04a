# ----------------------------------------------------------------------
# place_repair.tcl
# Slow-corner timing repair and path summary after placement
# ----------------------------------------------------------------------

# Only the slow corner is loaded, where setup is signed off, and the
# level's own constraints are read in place of the flow's written copy.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set report_file $::env(REPORTS_DIR)/3_6_place_repaired.rpt
set path_count  10

# ----------------------------------------------------------------------
# Path summary
# ----------------------------------------------------------------------

# One line a path from report_checks: slack, cells in the data path, the
# delay of cells and of wires, the external input delay and the largest
# fanout with its driver.
proc path_lines {report_text} {
    set lines {}
    set section ""
    foreach line [split $report_text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set end        ""
            set cells      0
            set cell_delay 0.0
            set wire_delay 0.0
            set external   0.0
            set fanout     0
            set driver     ""
            set section    launch
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        } elseif {[regexp {clock network delay} $line] && $section eq "launch"} {
            set section data
        } elseif {[regexp {([-\d.]+)\s+[-\d.]+ (?:[\^v] )?input external delay} $line -> delay]} {
            set external $delay
            set section  data
        } elseif {[regexp {data arrival time} $line]} {
            set section done
        } elseif {$section eq "data" && [regexp {^\s+(\d+)\s+[\d.]+\s+[\d.]+\s+([-\d.]+)\s+[-\d.]+ [\^v] (\S+) \((\S+)\)} \
                               $line -> count delay pin cell]} {
            if {$cell eq "in"} continue
            incr cells
            set cell_delay [expr {$cell_delay + $delay}]
            if {$count > $fanout} {
                set fanout $count
                set driver $pin
            }
        } elseif {$section eq "data" && [regexp {^\s+[\d.]+\s+([-\d.]+)\s+[-\d.]+ [\^v] (\S+) \((\S+)\)} \
                               $line -> delay pin cell]} {
            set wire_delay [expr {$wire_delay + $delay}]
        } elseif {[regexp {^\s+([-\d.]+)\s+slack} $line -> slack]} {
            lappend lines [format "%7.3f ns  %3d cells  cells %5.2f ns  wires %5.2f ns  input %4.2f ns  fanout %3d at %s\n             from %s\n             to   %s" \
                $slack $cells $cell_delay $wire_delay $external $fanout $driver $start $end]
        }
    }
    return $lines
}

proc timing_summary {stage} {
    set wns  [sta::worst_slack_cmd max]
    set tns  [sta::total_negative_slack_cmd max]
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
    }
    utl::info FLW 960 [format "%s: slow WNS %.3f ns, TNS %.2f ns, %d cells, %.0f um2" \
        $stage [expr {min($wns, 0.0) * 1e9}] [expr {$tns * 1e9}] $count $area]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
timing_summary "placed"

repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary "repaired"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report [open $report_file w]
puts $report "worst slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
puts $report "total negative slack [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
puts $report ""
puts $report "The $path_count worst endpoints at the slow corner"
with_output_to_variable paths "report_checks -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 3 -sort_by_slack"
foreach line [lrange [path_lines $paths] 0 [expr {$path_count - 1}]] {
    puts $report $line
}
puts $report ""
puts $report $paths
close $report

write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
utl::info FLW 961 "wrote 3_6_place_repaired.odb and [file tail $report_file]"
