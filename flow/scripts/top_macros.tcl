# ----------------------------------------------------------------------
# top_macros.tcl
# Tile row and SRAM strip of the top level
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Macros sit on the tracks' 0.48 um grid and the 3.78 um row grid, so the
# tiles' pins land on the top's tracks and rows end cleanly at the banks.
set grid_x 0.48
set row_y  3.78

proc macros_of {master_name stem} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "${stem}(\\d+)" [$inst getName] -> number]} {
            dict set found $number $inst
        }
    }
    return $found
}

proc place_macro_at {inst x y} {
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc on_grid {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------

# Four tiles along the south edge, u_tile0 in the west, at the widest
# pitch on the track grid that keeps the channels within the 12 um limit.
# What is left of the die width goes to the two margins beside the row,
# 40 um each. The 81 west pins of u_tile0 (Metal3, y 101 to 930 um) are
# reached from the west column above the row, so every one of those nets
# runs down the west margin on Metal2 and Metal4. At 27 um the margin
# held about 60 of them in global routing, and the rest were sent down
# over u_tile0, where no vertical layer is open.
set tiles [macros_of bp_tile u_tile]
if {[dict size $tiles] != 4} {
    utl::error FLW 940 "expected four bp_tile instances, found [dict size $tiles]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set channel_max 12.0
set tile_pitch  [expr {floor(($tile_width + $channel_max) / $grid_x + 1e-6) * $grid_x}]
set row_width   [expr {3 * $tile_pitch + $tile_width}]
set tile_x0     [on_grid [expr {($width - $row_width) / 2.0}] $grid_x]

dict for {number tile} $tiles {
    place_macro_at $tile [expr {$tile_x0 + $number * $tile_pitch}] 0.0
}

# ----------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------

# Three rows of four banks with their pins south, toward the tiles, and a
# pin channel under each row. Channel 1, over the tiles, carries the read
# returns, the read requests and the feeder's writes to the first row
# along the die, about 500 signals across its middle, so it is 180 um
# high. Channels 2 and 3 each carry a row's write data, addresses and
# BIST bus along the die and its read data to the gaps between columns.
# At 60 um they overflowed horizontally, and the global router then sent
# the detoured nets straight over the banks, so they are 120 um high.
# Channel 2 also carries most of the BIST read-back, whose OR tree of all
# twelve banks gathers in the middle of the die, and it still overflowed
# by about 25 at the mouths of the third column at 120 um, so it is 136
# um high.

# Each column of banks is centred over a tile. Every tile reads every
# footprint bank alike, since the banks are interleaved on the low row
# and column bits, so the footprint banks go by read port: F0, F1, F4 and
# F5 serve port 0 and stand over u_tile0 and u_tile1, F2, F3, F6 and F7
# serve port 1 and stand over u_tile2 and u_tile3. Each port's request
# FIFOs and arbiters then gather between its four banks. Row 3 holds the
# accumulator banks, A(t) over tile t.
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set footprint    [macros_of $sram_master u_fbank]
set accumulator  [macros_of $sram_master u_abank]
if {[dict size $footprint] != 8 || [dict size $accumulator] != 4} {
    utl::error FLW 941 "expected 8 footprint and 4 accumulator banks"
}
set bank_master  [[dict get $footprint 0] getMaster]
set bank_width   [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height  [ord::dbu_to_microns [$bank_master getHeight]]
set pin_channels {180.0 136.0 120.0}

set row_bottom {}
set y $tile_height
foreach pin_channel $pin_channels {
    set y [on_grid [expr {$y + $pin_channel}] $row_y]
    lappend row_bottom $y
    set y [expr {$y + $bank_height}]
}
if {$y > $height} {
    utl::error FLW 943 "the SRAM strip ends at $y um, above the die's $height um"
}

proc bank_x {column} {
    upvar tile_x0 tile_x0 tile_pitch tile_pitch tile_width tile_width
    upvar bank_width bank_width grid_x grid_x
    set tile_centre [expr {$tile_x0 + $column * $tile_pitch + $tile_width / 2.0}]
    return [on_grid [expr {$tile_centre - $bank_width / 2.0}] $grid_x]
}

dict for {number bank} $footprint {
    place_macro_at $bank [bank_x [expr {$number % 4}]] [lindex $row_bottom [expr {$number / 4}]]
}
dict for {number bank} $accumulator {
    place_macro_at $bank [bank_x $number] [lindex $row_bottom 2]
}

# The bank's pins are all on its south edge in R0, where they face the
# tiles, so no bank is flipped.
set west_column [bank_x 0]
set east_column [expr {$width - [bank_x 3] - $bank_width}]
utl::info FLW 944 [format "logic columns beside the strip: west %.2f um, east %.2f um" $west_column $east_column]

utl::info FLW 942 "placed 4 tiles from x $tile_x0 um and 12 banks in rows at y [lmap y $row_bottom {format %.2f $y}] um"
