# ----------------------------------------------------------------------
# top_clock.tcl
# Designed clock trunk of the top, ahead of the tree builder
# ----------------------------------------------------------------------

# The trunk follows Hesdin-BP Specification, clock distribution: entry
# beside the clk port, a spine down the centre gap between the bank
# columns, the root gates of the top's own logic at the centre tap in the
# middle pin channel, and a bar along the tile row with one tap above each
# tile's clock pin. The tree builder then works only below the root gates
# (CTS_ARGS is set here with -clk_nets), so it never balances the top
# against the tiles with delay chains.
set block        [ord::get_db_block]
set ::trunk_buffer sg13g2_buf_16
set ::drive_buffer sg13g2_buf_16
set tile_master  bp_tile
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set gate_master  sg13g2_slgcp_1

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# odb names keep their escaped brackets, which STA patterns read as is
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc trunk_tap {name net_name loads x y {master {}}} {
    if {$master eq {}} {
        set master $::trunk_buffer
    }
    set pins {}
    foreach iterm $loads {
        lappend pins [sta_pin $iterm]
    }
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master \
        -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $net_name]]
    $inst setPlacementStatus PLACED
    $inst setSourceType NETLIST
    lappend ::clock_trunk_cells $inst
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Repeaters from a branch's root towards the centre of its loads, along
# the root's channel and then across, at most CLOCK_BRANCH_REACH apart.
# The builder starts from the last one, so no branch begins with a long
# wire from the centre tap.
proc extend_branch {root} {
    set reach [ord::microns_to_dbu $::env(CLOCK_BRANCH_REACH)]
    set loads [input_loads [output_net $root]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round($sum_x / [llength $loads])}]
    set centre_y [expr {round($sum_y / [llength $loads])}]
    lassign [$root getLocation] x y
    set points {}
    while {abs($centre_x - $x) > $reach} {
        set x [expr {$x + ($centre_x > $x ? $reach : -$reach)}]
        lappend points [list $x $y]
    }
    if {abs($centre_x - $x) + abs($centre_y - $y) > $reach / 2} {
        lappend points [list $centre_x $centre_y]
    }
    set driver $root
    set index 0
    foreach point $points {
        lassign $point x y
        set driver [trunk_tap [$root getName]_reach$index [$root getName]_reach${index}_net \
            [input_loads [output_net $driver]] [um $x] [um $y] $::drive_buffer]
        incr index
    }
    return $driver
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc load_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# Pins gathered around the first of those left, within radius (dbu)
proc pin_groups {iterms radius} {
    set groups {}
    while {[llength $iterms]} {
        lassign [[lindex $iterms 0] getAvgXY] found seed_x seed_y
        set group {}
        set others {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                lappend group $iterm
            } else {
                lappend others $iterm
            }
        }
        lappend groups $group
        set iterms $others
    }
    return $groups
}

# A buffer at the centre of a group of loads, reached from the source
# buffer along its channel and then across, with repeaters at most
# CLOCK_BRANCH_REACH apart. The repeaters are inserted from the group
# back towards the source, each in front of the last.
proc feed_group {source name loads} {
    set reach [ord::microns_to_dbu $::env(CLOCK_BRANCH_REACH)]
    lassign [load_centre $loads] centre_x centre_y
    lassign [$source getLocation] source_x source_y
    set feed [trunk_tap ${name} ${name}_net $loads [um $centre_x] [um $centre_y] $::drive_buffer]
    set run_x  [expr {abs($centre_x - $source_x)}]
    set length [expr {$run_x + abs($centre_y - $source_y)}]
    set count  [expr {int(ceil(double($length) / $reach)) - 1}]
    set next   $feed
    for {set index $count} {$index >= 1} {incr index -1} {
        set distance [expr {round(double($length) * $index / ($count + 1))}]
        if {$distance <= $run_x} {
            set x [expr {$source_x + ($centre_x > $source_x ? $distance : -$distance)}]
            set y $source_y
        } else {
            set x $centre_x
            set y [expr {$source_y + ($centre_y > $source_y ? 1 : -1) * ($distance - $run_x)}]
        }
        set next [trunk_tap ${name}_repeater$index ${name}_repeater${index}_net \
            [list [$next findITerm A]] [um $x] [um $y] $::drive_buffer]
    }
    return $feed
}

# ----------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------

set ::clock_trunk_cells {}
set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
set port_box [$clk_port getBBox]
set entry_x  [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set die_top  [um [[$block getDieArea] yMax]]

# Bank rows from south to north, and the tiles' clock pins
set rows {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master getName] eq $sram_master} {
        dict set rows [um [$box yMin]] [um [$box yMax]]
    } elseif {[$master isBlock]} {
        lappend tiles $inst
    }
}
set row_bottoms [lsort -real [dict keys $rows]]
set tile_top    0.0
foreach tile $tiles {
    set tile_top [expr {max($tile_top, [um [[$tile getBBox] yMax]])}]
}

# Pin channel 1 lies between the tile row and the first bank row, and
# channel 2 between the first and second bank rows
set row1_top     [dict get $rows [lindex $row_bottoms 0]]
set channel2_mid [expr {($row1_top + [lindex $row_bottoms 1]) / 2.0}]
set bar_y        [expr {$tile_top + 12.0}]
set entry_y      [expr {$die_top - 12.0}]
utl::info FLW 960 [format "clock trunk: entry %.1f,%.1f, centre tap %.1f, tile bar %.1f" \
    $entry_x $entry_y $channel2_mid $bar_y]

# ----------------------------------------------------------------------
# Root loads of clk
# ----------------------------------------------------------------------

# Each load of clk is a tile's gate, a root gate of the top or an
# ungated register
set tile_gates {}
set root_gates {}
set ungated    {}
foreach iterm [input_loads $clk_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $gate_master} {
        lappend ungated $iterm
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set drives_tile 0
    foreach load [input_loads $gated_net] {
        if {[[[$load getInst] getMaster] getName] eq $tile_master} {
            set drives_tile 1
        }
    }
    if {$drives_tile} {
        lappend tile_gates $iterm
    } else {
        lappend root_gates $iterm
    }
}
utl::info FLW 961 "clk loads: [llength $tile_gates] tile gates, [llength $root_gates] root gates, [llength $ungated] ungated"

# ----------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------

set entry [trunk_tap clock_entry clock_entry_net [input_loads $clk_net] $entry_x $entry_y]
set centre [trunk_tap clock_centre clock_centre_net \
    [concat $root_gates $ungated] $entry_x $channel2_mid]
set junction [trunk_tap clock_tile_bar clock_tile_bar_net $tile_gates $entry_x $bar_y]

# ----------------------------------------------------------------------
# Tile bar
# ----------------------------------------------------------------------

# Each half of the bar has a repeater halfway out and a tap between its
# two tiles' pins. Each tile's gate stands at its pin, followed by a
# buffer for the pin. Other loads of a tile's gate (the scan chain's tail
# registers behind the last tile) get a buffer of their own, which the
# balance step after the tree builder treats as a branch.
set west {}
set east {}
set ::clock_branch_roots {}
foreach iterm $tile_gates {
    set inst      [$iterm getInst]
    set gated_net [[$inst findITerm GCLK] getNet]
    set pin  {}
    set rest {}
    foreach load [input_loads $gated_net] {
        if {[[[$load getInst] getMaster] getName] eq $tile_master} {
            set pin $load
        } else {
            lappend rest $load
        }
    }
    lassign [$pin getAvgXY] found x y
    set x [um $x]
    $inst setLocation [ord::microns_to_dbu [expr {$x + 6.0}]] [ord::microns_to_dbu [expr {$bar_y - 8.0}]]
    $inst setPlacementStatus PLACED
    set name [string map {. _ [ _ ] _} [$inst getName]]
    set drive [trunk_tap ${name}_drive ${name}_drive_net [list $pin] $x [expr {$bar_y - 8.0}]]
    lappend ::clock_branch_roots [$drive getName]
    if {[llength $rest]} {
        set other [trunk_tap ${name}_other ${name}_other_net $rest \
            [expr {$x + 12.0}] [expr {$bar_y - 8.0}] $::drive_buffer]
        lappend ::clock_branch_roots [$other getName]
    }
    if {$x < $entry_x} {
        lappend west [list $iterm $x]
    } else {
        lappend east [list $iterm $x]
    }
}
foreach side {west east} {
    set loads {}
    set sum 0.0
    foreach load [set $side] {
        lappend loads [lindex $load 0]
        set sum [expr {$sum + [lindex $load 1]}]
    }
    set x [expr {$sum / [llength $loads]}]
    set tap [trunk_tap clock_tile_bar_$side clock_tile_bar_${side}_net $loads $x $bar_y]
    trunk_tap clock_tile_bar_${side}_repeater clock_tile_bar_${side}_repeater_net \
        [list [$tap findITerm A]] [expr {($x + $entry_x) / 2.0}] $bar_y
}

# ----------------------------------------------------------------------
# Root gates at the centre tap
# ----------------------------------------------------------------------

# Every root gate stands at the centre tap, so that each gated branch
# starts from the same point, followed by a buffer that drives its
# branch. Ungated registers hang from a buffer of their own there.
# Gates inside a branch would otherwise hang at the leaves of their
# parent's tree, one tree later than the parent's registers and up to
# 2 mm from their leaf buffer. Each group of them gets its own feed from
# the root's buffer, and the parent's registers a buffer of their own.
set branch_nets {}
set ::clock_register_taps {}
set side_gates {west {} east {}}
set ordered {}
foreach iterm $root_gates {
    set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
    lappend ordered [list $iterm [lindex [load_centre [input_loads $gated_net]] 0]]
}
set ordered [lsort -integer -index 1 $ordered]
set offset 0
foreach entry $ordered {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set x [expr {$entry_x + 8.0 * ($offset % 6) - 20.0}]
    set y [expr {$channel2_mid + 8.0 * ($offset / 6) - 8.0}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    dict lappend side_gates [expr {$offset < [llength $ordered] / 2 ? "west" : "east"}] $iterm
    set gated_net [[$inst findITerm GCLK] getNet]
    set name  [string map {. _ [ _ ] _} [$inst getName]]
    set drive [trunk_tap ${name}_drive ${name}_drive_net [input_loads $gated_net] \
        $x [expr {$y + 4.0}] $::drive_buffer]
    lappend ::clock_branch_roots [$drive getName]
    incr offset

    set inner {}
    set registers {}
    foreach load [input_loads [output_net $drive]] {
        if {[[[$load getInst] getMaster] getName] eq $gate_master} {
            lappend inner $load
        } else {
            lappend registers $load
        }
    }
    if {![llength $inner]} {
        lappend branch_nets [output_net [extend_branch $drive]]
        continue
    }
    set radius [ord::microns_to_dbu $::env(CLOCK_BRANCH_REACH)]
    while {[llength [set groups [pin_groups $inner $radius]]] > 7} {
        set radius [expr {$radius * 3 / 2}]
    }
    set index 0
    foreach group $groups {
        feed_group $drive ${name}_feed$index $group
        incr index
    }
    utl::info FLW 970 "[$inst getName]: [llength $inner] inner gates fed in [llength $groups] groups"
    if {[llength $registers]} {
        set tap [trunk_tap ${name}_registers ${name}_registers_net $registers \
            [expr {$x + 4.0}] [expr {$y + 4.0}] $::drive_buffer]
        dict set ::clock_register_taps [$drive getName] [$tap getName]
        lappend branch_nets [output_net [extend_branch $tap]]
    }
}
# Ungated registers within CLOCK_BRANCH_REACH of the centre tap get a
# buffer of their own, and those further out one for each side, so that
# the builder never hangs a register near the tap on a leaf across the
# die. A side with fewer registers than a cluster joins the middle group.
set reach [expr {double($::env(CLOCK_BRANCH_REACH))}]
set register_groups {middle {} west {} east {}}
foreach iterm $ungated {
    lassign [$iterm getAvgXY] found x y
    set dx [expr {[um $x] - $entry_x}]
    set group [expr {abs($dx) <= $reach ? "middle" : ($dx < 0 ? "west" : "east")}]
    dict lappend register_groups $group $iterm
}
foreach side {west east} {
    if {[llength [dict get $register_groups $side]] < $::env(CTS_CLUSTER_SIZE)} {
        dict lappend register_groups middle {*}[dict get $register_groups $side]
        dict set register_groups $side {}
    }
}
set side_registers {west {} east {}}
foreach group {middle west east} {
    set loads [dict get $register_groups $group]
    if {![llength $loads]} continue
    set offset [dict get {middle 0.0 west -8.0 east 8.0} $group]
    set registers [trunk_tap clock_registers_$group clock_registers_${group}_net $loads \
        [expr {$entry_x + $offset}] [expr {$channel2_mid + 16.0}] $::drive_buffer]
    lappend branch_nets [output_net [extend_branch $registers]]
    lappend ::clock_branch_roots [$registers getName]
    set side [expr {$group eq "middle" ? ([llength [dict get $side_gates west]] <= [llength [dict get $side_gates east]] ? "west" : "east") : $group}]
    dict lappend side_registers $side [$registers findITerm A]
}

# The centre tap drives one sub-tap for each half of the root gates and
# registers, which keeps every trunk buffer within the fanout limit
foreach side {west east} {
    set loads [concat [dict get $side_gates $side] [dict get $side_registers $side]]
    if {![llength $loads]} continue
    set offset [expr {$side eq "west" ? -6.0 : 6.0}]
    trunk_tap clock_centre_$side clock_centre_${side}_net $loads \
        [expr {$entry_x + $offset}] [expr {$channel2_mid + 24.0}]
}

# ----------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------

# Gates below the root gates and the axil_clk domain get trees of their
# own. The trunk, the root and tile gates' outputs are left as built.
set trunk_nets [list [output_net $centre] [output_net $junction]]
foreach iterm $tile_gates {
    lappend trunk_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
foreach iterm $root_gates {
    lappend trunk_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {[lsearch -exact $trunk_nets $gated_net] < 0} {
        lappend branch_nets $gated_net
    }
}
set axil_port [$block findBTerm axil_clk]
if {$axil_port ne "NULL"} {
    lappend branch_nets [$axil_port getNet]
}

# Trunk nets, the entry's input and the root drives' outputs among them,
# take double width and spacing
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set ndr_nets [list $clk_net]
foreach inst $::clock_trunk_cells {
    set net [output_net $inst]
    if {[lsearch -exact $branch_nets $net] < 0} {
        lappend ndr_nets $net
    }
}
foreach net $ndr_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 969 "non-default rule clock_trunk on [llength $ndr_nets] trunk nets"

# The builder clones the driver of a listed net that has far clusters of
# sinks (clock gate cloning), unless the driver is fixed. The roots are
# legalized and held FIRM until the tree is built (post_cts.tcl).
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set ::clock_held_roots {}
set names {}
foreach net $branch_nets {
    lappend names [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
        [$driver getInst] setPlacementStatus FIRM
        lappend ::clock_held_roots [[$driver getInst] getName]
    }
}
utl::info FLW 962 "tree builder runs on [llength $names] clock nets below the trunk"
set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -distance_between_buffers $::env(CLOCK_BRANCH_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets [join $names " "]]
