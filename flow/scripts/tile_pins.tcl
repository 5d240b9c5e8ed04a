# ----------------------------------------------------------------------
# tile_pins.tcl
# Tile pins by edge, west and east twins at equal offsets
# ----------------------------------------------------------------------

# Signal pins whose names match any of the patterns, in bus order
proc tile_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match $pattern $name] && $name ni $names} {
                lappend group $name
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set core        [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Pins sit on routing tracks, four tracks apart
set track_x     0.48
set track_y     0.42
set pitch_x     [expr {4 * $track_x}]
set pitch_y     [expr {4 * $track_y}]
set placed      {}

# ----------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------

# Feedthroughs enter from the north along the margin west of the tile
# row, so they start 45 um below the north edge. Each east pin takes the
# offset of its west twin, so every tile-to-tile net runs straight.
set feedthroughs [tile_pins {vb_in_valid vb_in_index* vb_in_data* cc_in_* st_in_*}]
set y [snap_down [expr {$die_height - 45.0}] $track_y]
foreach name $feedthroughs {
    regsub {^(vb|cc|st)_in_} $name {\1_out_} twin
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name $twin -layer Metal3 -location [list $die_width $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    lappend placed $name $twin
    set y [expr {$y - $pitch_y}]
}
set feedthrough_bottom $y

# Each scan chain serves one horizontal band of the tile, and its pins sit
# at the middle of that band, chain 0 in the south.
set scan_inputs [tile_pins {scan_in*}]
set band        [expr {($feedthrough_bottom - 20.0 - $core_bottom) / [llength $scan_inputs]}]
set index       0
foreach name $scan_inputs {
    regsub {^scan_in} $name {scan_out} twin
    set y [snap_down [expr {$core_bottom + ($index + 0.5) * $band}] $track_y]
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name $twin -layer Metal3 -location [list $die_width $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    lappend placed $name $twin
    incr index
}

# ----------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------

# The clock sits at the middle. Read requests and returns flank it, so
# the longest return from the footprint banks stays short; controls lie
# to the west and contributions to the east. A blank entry leaves a gap.
set gap        [lrepeat 8 {}]
set west_group [concat [tile_pins {tile_id* test_mode scan_en rst_n}] $gap \
                       [tile_pins {rq0_* rd0_*}]]
set east_group [concat [tile_pins {rd1_* rq1_*}] $gap [tile_pins {ac_*}]]
set middle     [snap_down [expr {$die_width / 2.0}] $track_x]

place_pin -pin_name clk -layer Metal2 -location [list $middle $die_height] \
    -pin_size {0.2 0.8} -force_to_die_boundary
lappend placed clk

set x $middle
foreach name [lreverse $west_group] {
    set x [expr {$x - $pitch_x}]
    if {$name eq ""} continue
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] \
        -pin_size {0.2 0.8} -force_to_die_boundary
    lappend placed $name
}

set x $middle
foreach name $east_group {
    set x [expr {$x + $pitch_x}]
    if {$name eq ""} continue
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] \
        -pin_size {0.2 0.8} -force_to_die_boundary
    lappend placed $name
}

# ----------------------------------------------------------------------
# Every signal pin has a side
# ----------------------------------------------------------------------

foreach name [tile_pins {*}] {
    if {$name ni $placed} {
        utl::error FLW 901 "tile pin $name has no side in tile_pins.tcl"
    }
}
utl::info FLW 902 "placed [llength $placed] tile pins"
