# ----------------------------------------------------------------------
# column_setup_sta.tcl
# Register-to-register timing of the quick column setup netlist
# ----------------------------------------------------------------------

set build   $::env(COLUMN_SETUP_BUILD)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty $liberty
read_verilog $build/column_setup_netlist.v
link_design tile_column_setup

# Ideal clock, no wires: only the logic depth is judged here
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty 0.225 [get_clocks clk]

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format full -fields {fanout cap slew} -digits 3
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_wns
report_tns
