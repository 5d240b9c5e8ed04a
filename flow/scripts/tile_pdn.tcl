# ----------------------------------------------------------------------
# tile_pdn.tcl
# Tile power grid on Metal1 and Metal4
# ----------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The tile stops at Metal4, so its upright Metal4 straps are its supply
# pins, run to the die edge. The top crosses them with Metal5 straps.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal4

# Cell rails
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins \
    -extend_to_boundary

# Straps, a VDD and VSS pair every 50.4 um
add_pdn_stripe -grid tile_grid -layer Metal4 -width 2.0 -spacing 8.08 \
    -pitch 50.4 -offset 20.16 -extend_to_boundary

add_pdn_connect -grid tile_grid -layers {Metal1 Metal4}
