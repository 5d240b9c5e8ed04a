# ----------------------------------------------------------------------
# timing_netlist.tcl
# Final netlist with antenna diodes for flat timing
# ----------------------------------------------------------------------

# ORFS writes 6_final.v without its physical-only cells, antenna diodes
# among them, while 6_final.spef keeps the diodes' pins as nodes. read_spef
# then cuts each RC tree at its diode and leaves the loads beyond it
# unannotated, so this netlist leaves out only the fill and decap cells.
# openroad takes no script arguments: TIMING_ODB and TIMING_NETLIST.
set source $::env(TIMING_ODB)
set target $::env(TIMING_NETLIST)
if {![file readable $source]} {
    puts "timing_netlist: CANNOT RUN, no database $source"
    exit 2
}
read_db $source

set spacers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
        }
    }
}

file mkdir [file dirname $target]
write_verilog -remove_cells $spacers $target
puts "timing_netlist: wrote $target from $source without [llength $spacers] fill and decap masters"
