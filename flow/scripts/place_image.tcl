# ----------------------------------------------------------------------
# place_image.tcl
# Layout picture of one stage, by default the repaired placement
# ----------------------------------------------------------------------

set source [expr {[info exists ::env(IMAGE_SOURCE)] ? $::env(IMAGE_SOURCE) : "3_6_place_repaired"}]
read_db $::env(RESULTS_DIR)/$source.odb

set die        [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1000.0}]

# Standard cells are not drawn once a pixel is wider than a row (3.78 um),
# so a larger level shows the placement density map in their place.
set density [expr {$resolution > 3.78 ? "true" : "false"}]
set routing [expr {[string match 6_* $source] ? "true" : "false"}]

# The display settings work only inside the GUI, which runs offscreen
# here (QT_QPA_PLATFORM=offscreen) and closes after the script. Wires and
# supply shapes are hidden, so the cells, macros and pins stand out.
gui::show "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Layers/*} visible true
    gui::set_display_controls {Instances/*} visible true
    gui::set_display_controls {Shape Types/Routing/*} visible $routing
    gui::set_display_controls {Shape Types/Pins} visible true
    gui::set_display_controls {Misc/Instances/Names} visible true
    gui::set_display_controls {Heat Maps/Placement Density} visible $density
    save_image -resolution $resolution $::env(IMAGE_FILE)
" false
utl::info FLW 970 "wrote $::env(IMAGE_FILE), $resolution um a pixel"
