# ----------------------------------------------------------------------
# top_pdn.tcl
# Top power grid on Metal5 and TopMetal1
# ----------------------------------------------------------------------

# Supply connections: cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# TopMetal1 runs north to south over the whole die and carries the supply
# pins, which leaves TopMetal2 to the chip. Each net has a strap every
# 37.8 um.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -spacing 16.7 \
    -pitch 37.8 -offset 8.0 -extend_to_boundary

add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The banks' supply pins (VDD!, VDDARRAY!, VSS!) and the tiles' supply
# pins run north to south on Metal4. Metal5 straps, east to west, cross
# them and reach the TopMetal1 straps above. A pair every 25.2 um crosses
# the bank periphery's pins, which reach only 47 um up, at least once.
foreach {grid master} {sram_grid RM_IHPSG13_2P_256x32_c2_bm_bist tile_grid bp_tile} {
    define_pdn_grid -macro -name $grid -cells $master -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width 2.2 -spacing 10.4 \
        -pitch 25.2 -offset 6.3
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
