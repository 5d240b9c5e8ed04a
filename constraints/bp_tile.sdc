# ----------------------------------------------------------------------
# bp_tile.sdc
# Tile constraints for the func, shift and capture modes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "bp_tile.sdc: unknown mode $mode"
}

# View generation leaves the port drivers out, because write_timing_model
# would otherwise add the driver's delay to every arc of the tile's Liberty.
# It also leaves scan_en and test_mode free, so that the one view holds
# both the functional and the scan arcs that the top times in its modes.
set with_drivers [expr {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)}]
set scan_free    [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 7.5
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------

switch [expr {$scan_free ? "free" : $mode}] {
    func {
        # Functional mode: scan muxes and clock-gate test enables closed
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode: no test bypass
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Scan shift: flops take scan data and every clock gate is open
        set_case_analysis 1 [get_ports scan_en]
        # Scan shift: test bypasses selected
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Scan capture: functional data paths at the functional clock
        set_case_analysis 0 [get_ports scan_en]
        # Scan capture: test bypasses selected
        set_case_analysis 1 [get_ports test_mode]
    }
    free {
    }
}

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

if {$with_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Feedthroughs: the neighbour's east register drives the west pins
# across a 12 um channel, and the east pins feed its west register.
set_input_delay  {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {vb_in_* cc_in_* st_in_*}]
set_input_delay  {*}$outside -min 0.0                          [get_ports {vb_in_* cc_in_* st_in_*}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {vb_out_* cc_out_* st_out_*}]
set_output_delay {*}$outside -min 0.0                          [get_ports {vb_out_* cc_out_* st_out_*}]

# Read requests and contributions: register to pin, because the top's
# request FIFO and accumulate stage lie up to 1.5 mm away
set_output_delay {*}$outside -max [expr {0.70 * $clk_period}] [get_ports {rq0_* rq1_* ac_*}]
set_output_delay {*}$outside -min 0.0                          [get_ports {rq0_* rq1_* ac_*}]

# Read returns: late, after the top's 4:1 return mux and up to 3 mm of wire
set_input_delay  {*}$outside -max [expr {0.60 * $clk_period}] [get_ports {rd0_* rd1_*}]
set_input_delay  {*}$outside -min 0.0                          [get_ports {rd0_* rd1_*}]

# Reset: synchronous, from the top's core reset register
set_input_delay  {*}$outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0                          [get_ports rst_n]

# Tile number: tied at the top
set_input_delay  {*}$outside -max [expr {0.50 * $clk_period}] [get_ports tile_id*]
set_input_delay  {*}$outside -min 0.0                          [get_ports tile_id*]

# Scan: chains enter on the west edge and leave on the east edge. The
# lockup latch at each chain end releases the last bit at the falling
# edge, so scan_out keeps 40% of the period outside and the next tile's
# scan_in takes the remaining 60%.
set_input_delay  {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0                          [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -max [expr {0.60 * $clk_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0                          [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0                          [get_ports scan_out*]

# With scan free the flow times shift paths at the functional period, a
# fifth of the shift clock's. The scan ports then take no outside delay,
# which still leaves less time inside than the shift mode's half period.
if {$scan_free} {
    set_input_delay  {*}$outside -max 0.0 [get_ports {scan_in* scan_en test_mode}]
    set_output_delay {*}$outside -max 0.0 [get_ports scan_out*]
}
