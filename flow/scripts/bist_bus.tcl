# ----------------------------------------------------------------------
# bist_bus.tcl
# BIST bus repeaters on global-route wire lengths, and antenna diodes at
# the SRAM inputs
# ----------------------------------------------------------------------

# The BIST bus leaves its input stage at the north ports and reaches the
# same pin of all twelve banks, across the die. The placement repair
# buffers it on estimated wires, and on the third layout a repeater that
# drove about 1 mm of it left 2.6 ns of slew at a bank's BIST_DIN pin.
# The pins lie along each bank's south edge and nothing crosses a bank, so
# a pin in the middle of a bank is reached only along the channel under
# it. After global routing every bank therefore gets its own repeater for
# each bus bit, under its pins below the bank read strip, and the trunks
# from the input stage to the repeaters are then repaired on the routed
# lengths.

set block  [ord::get_db_block]
set row_dy [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc bist_bus_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ----------------------------------------------------------------------
# Bus pins by net and bank
# ----------------------------------------------------------------------

# Banks are found by master and name, u_fbank0 to 7 and u_abank0 to 3.
# MEN is decoded for each bank on its own, and BIST_EN is a mode signal
# that the macro allows 1 ns of slew, so both are left to the flow.
set groups    [dict create]
set bank_y    [dict create]
set pin_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    if {![regexp {^u_[fa]bank\d+\.} [$inst getName]]} continue
    dict set bank_y $inst [ord::dbu_to_microns [[$inst getBBox] yMin]]
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_BIST_(DIN|BM|ADDR|WEN|REN)\M} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend groups [list [$net getId] $inst] $iterm
        incr pin_count
    }
}
if {[dict size $bank_y] != 12 || $pin_count != 12 * 2 * 74} {
    utl::error FLW 975 "expected 12 banks and [expr {12 * 2 * 74}] BIST bus pins, found [dict size $bank_y] and $pin_count"
}

# ----------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------

# The resizer legalizes each repeater as it goes, which needs the
# detailed placer's grid, so the placement is legalized once before
detailed_placement

# Each repeater stands under its bank's pins, below the bank read strip
# of top_regions.tcl
set count 0
dict for {key iterms} $groups {
    lassign $key net_id bank
    set pins {}
    set sum_x 0.0
    foreach iterm $iterms {
        lappend pins [bist_bus_sta_pin $iterm]
        set sum_x [expr {$sum_x + [ord::dbu_to_microns [[$iterm getBBox] xMin]]}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {[dict get $bank_y $bank] - 7 * $row_dy}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
        -buffer_name bist_bus -net_name bist_bus_net
    incr count
}

utl::info FLW 976 "added $count BIST bus repeaters under the banks' pins"

# ----------------------------------------------------------------------
# Antenna diodes at the SRAM inputs
# ----------------------------------------------------------------------

# A diode beside each signal input of each SRAM. The stricter form of the
# kit's antenna deck counts a driver only from the metal that joins it,
# and the SRAM's own wire behind each pin takes up to 41% of the limit,
# so a long route to an SRAM pin (a tie cell shared by several banks, a
# net that the router takes over a higher metal) can pass the ratio
# before the driver is joined; the antenna repair leaves some such gates.
# The diodes go in after the repeaters above, which take over the nets at
# the BIST pins, and before the full global routes below. Each one goes
# in the row beyond the pin's edge of the macro, under the pin, and the
# legalization that follows moves it to the nearest free site. The clock
# inputs are left out, as at the tiles (top_pre_global_route.tcl): their
# nets come from clock tree buffers beside the banks.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [$diode_master getHeight]
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "bp_tile"} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        if {2 * [$box yCenter] < [$outline yMin] + [$outline yMax]} {
            set y [expr {[$outline yMin] - $diode_height}]
        } else {
            set y [$outline yMax]
        }
        set diode [odb::dbInst_create $block $diode_master [format "sram_antenna_%d" $diodes]]
        $diode setLocation [$box xMin] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
global_connect
utl::info FLW 958 "added $diodes antenna diodes at the SRAM inputs"

detailed_placement

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

# The design is routed again in full each time. The incremental router
# stopped with GRT-0183 (heap underflow during 3D maze routing) on a
# BIST_REN net after the repeaters went in, and a full pass takes under a
# minute on two threads. Sign-off reads capacitance at its maximum RC,
# about 1.12 times the nominal that the repair sees, so the margins are
# those of the ECO.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
repair_design -cap_margin 20 -slew_margin 10
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set worst_slew  0.0
set slew_pin    ""
set worst_slack 1e30
set slack_pin   ""
dict for {key iterms} $groups {
    foreach iterm $iterms {
        set pin [bist_bus_sta_pin $iterm]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set slew_pin   [get_full_name $pin]
            }
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst_slack} {
            set worst_slack $slack
            set slack_pin   [get_full_name $pin]
        }
    }
}
utl::info FLW 977 [format "BIST bus after repair: worst slew %.3f ns at %s, worst setup slack %.3f ns at %s" \
    $worst_slew $slew_pin $worst_slack $slack_pin]
report_check_types -max_slew -max_capacitance -violators -max_count 10
