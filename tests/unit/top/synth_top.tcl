# ----------------------------------------------------------------------
# synth_top.tcl
# Cell count of the top's own logic on IHP SG13G2
# ----------------------------------------------------------------------

yosys -import

set repo     $::env(REPO)
set lib_dir  $::env(LIB_DIR)
set slow_lib $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(SRAM_LIB)

# ----------------------------------------------------------------------
# Read, tiles and SRAM macros as black boxes
# ----------------------------------------------------------------------

read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

set sources [concat \
    [glob $repo/rtl/lib/*.sv] \
    [glob $repo/rtl/top/*.sv] \
    $repo/tests/unit/top/bp_tile_blackbox.sv]
read_slang --keep-hierarchy --top hesdin_bp {*}$sources

hierarchy -check -top hesdin_bp

# Assertions and the flops that only feed them are for simulation
chformal -remove

# ----------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------

# Parallel prefix adders, and fanout buffering in abc for a first timing look
synth -top hesdin_bp -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top hesdin_bp -run fine:
dfflibmap -liberty $slow_lib
abc -liberty $slow_lib -D 7500 \
    -script "+strash;ifraig;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer,-N,8,-p;upsize,{D};dnsize,{D};stime,-p"
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o modules.txt stat -liberty $slow_lib -liberty $sram_lib
flatten
opt_clean -purge
tee -o cells.txt stat -liberty $slow_lib -liberty $sram_lib

# The tile is a black box here, so its parameter is dropped for STA
setparam -unset REUSE_ENTRIES t:bp_tile
write_verilog -noattr hesdin_bp_top.v
