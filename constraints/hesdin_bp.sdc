# ----------------------------------------------------------------------
# hesdin_bp.sdc
# Top-level constraints for the func, shift and capture modes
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
    error "hesdin_bp.sdc: unknown mode $mode"
}

# View generation leaves the port drivers out, because write_timing_model
# would otherwise add the driver's delay to every arc of the Liberty view.
# The flow and view generation leave scan_en and test_mode free, so that
# hold is repaired on the shift paths too and one view holds every arc.
set with_drivers [expr {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)}]
set scan_free    [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    set clk_period      40.0
    set axil_clk_period 40.0
} else {
    set clk_period      7.5
    set axil_clk_period 15.0
}

# Both clocks come from one source with rising edges aligned, so they
# stay related and every crossing between them is timed.
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name axil_clk -period $axil_clk_period [get_ports axil_clk]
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
        # Functional mode: reset synchronizers in use
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Scan shift: flops take scan data and every clock gate is open
        set_case_analysis 1 [get_ports scan_en]
        # Scan shift: reset synchronizers bypassed from the ports
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Scan capture: functional data paths at the functional clocks
        set_case_analysis 0 [get_ports scan_en]
        # Scan capture: reset synchronizers bypassed from the ports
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
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# The interface budgets hold at the functional clocks. In shift every port
# takes half the period of its clock, like the ports without a budget.
set half_core [expr {0.5 * $clk_period}]
set half_axil [expr {0.5 * $axil_clk_period}]
if {$mode eq "shift"} {
    set footprint_ns $half_core
    set drain_ns     $half_core
    set irq_ns       $half_core
    set axil_ns      $half_axil
} else {
    set footprint_ns 3.0
    set drain_ns     3.4
    set irq_ns       3.8
    set axil_ns      7.5
}

# ----------------------------------------------------------------------
# Footprint stream (clk)
# ----------------------------------------------------------------------

set_input_delay  {*}$core_outside -max $footprint_ns [get_ports {fp_tvalid fp_tdata* fp_tlast}]
set_input_delay  {*}$core_outside -min 0.0           [get_ports {fp_tvalid fp_tdata* fp_tlast}]
set_output_delay {*}$core_outside -max $footprint_ns [get_ports fp_tready]
set_output_delay {*}$core_outside -min 0.0           [get_ports fp_tready]

# ----------------------------------------------------------------------
# Drain stream and interrupt (clk)
# ----------------------------------------------------------------------

set_input_delay  {*}$core_outside -max $drain_ns [get_ports dr_tready]
set_input_delay  {*}$core_outside -min 0.0       [get_ports dr_tready]
set_output_delay {*}$core_outside -max $drain_ns [get_ports {dr_tvalid dr_tdata* dr_tlast}]
set_output_delay {*}$core_outside -min 0.0       [get_ports {dr_tvalid dr_tdata* dr_tlast}]
set_output_delay {*}$core_outside -max $irq_ns   [get_ports irq]
set_output_delay {*}$core_outside -min 0.0       [get_ports irq]

# ----------------------------------------------------------------------
# Memory BIST and scan (clk)
# ----------------------------------------------------------------------

set_input_delay  {*}$core_outside -max $half_core [get_ports {bist_en bist_sel* bist_port bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_input_delay  {*}$core_outside -min 0.0        [get_ports {bist_en bist_sel* bist_port bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_output_delay {*}$core_outside -max $half_core [get_ports bist_dout*]
set_output_delay {*}$core_outside -min 0.0        [get_ports bist_dout*]
set_input_delay  {*}$core_outside -max $half_core [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0.0        [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_outside -max $half_core [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0        [get_ports scan_out*]

# With scan free the flow times shift paths at the functional period, a
# fifth of the shift clock's. The scan ports then take no outside delay,
# which still leaves less time inside than the shift mode's half period.
if {$scan_free} {
    set_input_delay  {*}$core_outside -max 0.0 [get_ports {scan_in* scan_en test_mode}]
    set_output_delay {*}$core_outside -max 0.0 [get_ports scan_out*]
}

# ----------------------------------------------------------------------
# AXI4-Lite (axil_clk)
# ----------------------------------------------------------------------

set axil_inputs  [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay  {*}$axil_outside -max $axil_ns $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0      $axil_inputs
set_output_delay {*}$axil_outside -max $axil_ns $axil_outputs
set_output_delay {*}$axil_outside -min 0.0      $axil_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# The resets are asynchronous, so their delays count from the clock's
# ideal edge rather than from a register's arrival. Against the mean
# arrival, the tree's latency of about 5 ns would fall inside the bound
# below and leave no time for the wire to the synchronizer.
set_input_delay -clock clk      -max $half_core [get_ports rst_n]
set_input_delay -clock clk      -min 0.0        [get_ports rst_n]
set_input_delay -clock axil_clk -max $axil_ns   [get_ports axil_rst_n]
set_input_delay -clock axil_clk -min 0.0        [get_ports axil_rst_n]

# Both resets may change at any time and enter two-flop synchronizers
# (or, in test mode, bypass them from the port), so each path from the
# port is bounded to one period of its clock instead of a clocked check.
set_max_delay -ignore_clock_latency $clk_period      -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $axil_clk_period -from [get_ports axil_rst_n]
# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
