# ----------------------------------------------------------------------
# column_setup_synth.tcl
# Quick slow-corner synthesis of the column setup
# ----------------------------------------------------------------------

yosys -import

set root    [file normalize [file dirname [info script]]/../../..]
set build   $::env(COLUMN_SETUP_BUILD)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read
read_liberty -lib $liberty
read_slang $root/rtl/lib/clock_gate.sv \
    $root/rtl/tile/tile_multiplier.sv \
    $root/rtl/tile/tile_divider.sv \
    $root/rtl/tile/tile_column_setup.sv \
    --top tile_column_setup

# Generic synthesis with the flow's prefix adders
synth -top tile_column_setup -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Map to the slow library
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $liberty \
    -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2 \
    -constr $build/abc.constr -D 7500
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Report and write
tee -o $build/column_setup_cells.rpt stat -liberty $liberty
write_verilog -noattr $build/column_setup_netlist.v
