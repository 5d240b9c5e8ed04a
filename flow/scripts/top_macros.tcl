# ----------------------------------------------------------------------
# top_macros.tcl
# Tile row, SRAM strip and keep-outs of the top level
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

proc keep_out {x_low y_low x_high y_high soft} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
        [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]]
    if {$soft} {
        $blockage setSoft
    }
}

# ----------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------

# Four tiles along the south edge, u_tile0 in the west. A tile pitch of
# 856.80 um (1,785 tracks) leaves 11.80 um channels, within the 12 um
# limit, and about 27 um on each side for the feedthroughs.
set tiles [macros_of bp_tile u_tile]
if {[dict size $tiles] != 4} {
    utl::error FLW 940 "expected four bp_tile instances, found [dict size $tiles]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set tile_pitch  856.80
set row_width   [expr {3 * $tile_pitch + $tile_width}]
set tile_x0     [on_grid [expr {($width - $row_width) / 2.0}] $grid_x]

dict for {number tile} $tiles {
    place_macro_at $tile [expr {$tile_x0 + $number * $tile_pitch}] 0.0
}

# The channels and side margins carry the feedthroughs on Metal3 and
# the margins' descents on Metal2 and Metal4, so no cell goes there.
set tile_x_end [expr {$tile_x0 + $row_width}]
keep_out 0.0 0.0 $tile_x0 $tile_height 0
keep_out $tile_x_end 0.0 $width $tile_height 0
for {set number 0} {$number < 3} {incr number} {
    set channel_low  [expr {$tile_x0 + $number * $tile_pitch + $tile_width}]
    set channel_high [expr {$tile_x0 + ($number + 1) * $tile_pitch}]
    keep_out $channel_low 0.0 $channel_high $tile_height 0
}

# ----------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------

# Three rows of four banks with their pins south, toward the tiles, and a
# 60 um pin channel under each row. Row 1 and row 2 hold the footprint
# banks F0 to F7, row 3 the accumulator banks, A(t) above tile t. The
# strip is centred, which leaves about 260 um columns at either side.
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set footprint    [macros_of $sram_master u_fbank]
set accumulator  [macros_of $sram_master u_abank]
if {[dict size $footprint] != 8 || [dict size $accumulator] != 4} {
    utl::error FLW 941 "expected 8 footprint and 4 accumulator banks"
}
set bank_master  [[dict get $footprint 0] getMaster]
set bank_width   [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height  [ord::dbu_to_microns [$bank_master getHeight]]
set bank_gap     46.0
set pin_channel  60.0
set strip_width  [expr {4 * $bank_width + 3 * $bank_gap}]
set strip_x0     [expr {($width - $strip_width) / 2.0}]

set row_bottom {}
set y $tile_height
for {set row 0} {$row < 3} {incr row} {
    set y [on_grid [expr {$y + $pin_channel}] $row_y]
    lappend row_bottom $y
    set y [expr {$y + $bank_height}]
}

proc bank_x {slot} {
    upvar strip_x0 strip_x0 bank_width bank_width bank_gap bank_gap grid_x grid_x
    return [on_grid [expr {$strip_x0 + $slot * ($bank_width + $bank_gap)}] $grid_x]
}

dict for {number bank} $footprint {
    place_macro_at $bank [bank_x [expr {$number % 4}]] [lindex $row_bottom [expr {$number / 4}]]
}
dict for {number bank} $accumulator {
    place_macro_at $bank [bank_x $number] [lindex $row_bottom 2]
}

# Row 2's nets reach channel 1 through the gaps of row 1, so the gaps are
# kept light for routing. Cells may still go there when they must.
foreach row_y_low $row_bottom {
    for {set slot 0} {$slot < 3} {incr slot} {
        set gap_low [expr {[bank_x $slot] + $bank_width}]
        keep_out $gap_low $row_y_low [bank_x [expr {$slot + 1}]] \
            [expr {$row_y_low + $bank_height}] 1
    }
}

utl::info FLW 942 "placed 4 tiles from x $tile_x0 um and 12 banks in rows at y $row_bottom um"
