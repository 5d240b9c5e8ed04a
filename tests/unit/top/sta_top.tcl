# ----------------------------------------------------------------------
# sta_top.tcl
# Unplaced slow-corner timing of the top's own logic
# ----------------------------------------------------------------------

set lib_dir $::env(LIB_DIR)

read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB)
read_verilog hesdin_bp_top.v
link_design hesdin_bp

# ----------------------------------------------------------------------
# Clocks, ideal, no wires
# ----------------------------------------------------------------------

create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name axil_clk -period 15.0 [get_ports axil_clk]
set_clock_uncertainty 0.225 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Reset recovery is left to the flow, which buffers the reset tree
set_false_path -to [get_pins -hierarchical */RESET_B]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -path_group clk -fields {fanout net}
report_checks -path_delay max -through [get_pins -hierarchical */B_DOUT*] -fields {net}
report_wns
