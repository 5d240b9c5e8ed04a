# ----------------------------------------------------------------------
# top_pins.tcl
# Top-level pins by interface and edge
# ----------------------------------------------------------------------

# Signal pins whose names match any of the patterns, in bus order
proc top_pins {patterns} {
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

# Pins along one edge from a starting offset; a blank name leaves a gap
proc place_edge {names side start pitch} {
    set die    [[ord::get_db_block] getDieArea]
    set width  [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set offset $start
    foreach name $names {
        if {$name ne ""} {
            switch $side {
                west  { set layer Metal3; set size {0.8 0.2}; set location [list 0 $offset] }
                east  { set layer Metal3; set size {0.8 0.2}; set location [list $width $offset] }
                north { set layer Metal2; set size {0.2 0.8}; set location [list $offset $height] }
            }
            place_pin -pin_name $name -layer $layer -location $location \
                -pin_size $size -force_to_die_boundary
        }
        set offset [expr {$offset + $pitch}]
    }
}

set die       [[ord::get_db_block] getDieArea]
set width     [ord::dbu_to_microns [$die dx]]
set height    [ord::dbu_to_microns [$die dy]]
set tile_top  [ord::dbu_to_microns [[[ord::get_db] findMaster bp_tile] getHeight]]
set pitch_x   [expr {8 * 0.48}]
set pitch_y   [expr {8 * 0.42}]
set gap       [lrepeat 6 {}]

# ----------------------------------------------------------------------
# West edge: AXI4-Lite and footprint stream
# ----------------------------------------------------------------------

# Both interfaces end in the west column, north of the tile row
set west  [concat [top_pins {fp_*}] $gap [top_pins {axil_*}]]
set start [expr {round(($tile_top + 20.0) / 0.42) * 0.42}]
place_edge $west west $start $pitch_y

# ----------------------------------------------------------------------
# East edge: drain stream and interrupt
# ----------------------------------------------------------------------

set east  [concat [top_pins {dr_*}] $gap [top_pins {irq}]]
place_edge $east east $start $pitch_y

# ----------------------------------------------------------------------
# North edge: scan, memory BIST, clock and reset
# ----------------------------------------------------------------------

# The clock sits at the middle with the reset beside it, the BIST bus
# around them and scan to the west
set north_west [concat [top_pins {scan_in* scan_out* scan_en test_mode}] $gap \
                       [top_pins {bist_en bist_sel* bist_port bist_men bist_wen bist_ren bist_addr*}] {{}}]
set north_east [concat $gap [top_pins {bist_din* bist_bm* bist_dout*}]]
set middle     [expr {round($width / 2.0 / 0.48) * 0.48}]
place_edge [concat $north_west clk rst_n] north \
    [expr {$middle - [llength $north_west] * $pitch_x}] $pitch_x
place_edge $north_east north [expr {$middle + 2 * $pitch_x}] $pitch_x

# ----------------------------------------------------------------------
# Every signal pin has a side
# ----------------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 945 "top pin [$bterm getName] has no side in top_pins.tcl"
    }
}
