# ----------------------------------------------------------------------
# final_names.tcl
# Net names kept apart from instance names
# ----------------------------------------------------------------------

# Verilog readers such as Yosys reject a netlist in which a net and an
# instance share a name, so such a net is renamed before the final
# netlist and parasitics are written.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
utl::info FLW 960 "renamed $renamed nets that shared an instance's name"
