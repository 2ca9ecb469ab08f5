# ==============================================================================
# layout_picture.tcl
# README picture of the final layout
# ==============================================================================

# The GUI draws only in a GUI session, so make runs this script under
# openroad -gui on an offscreen display.
set_thread_count $::env(BACKEND_THREADS)
read_db $::env(FLOW_BUILD)/final/$::env(DESIGN_NAME).odb

# Macros, logic cells and the clock wires on M5 to M7
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 V1 M2 V2 M3 V3 M4} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Without an area the offscreen window has no size and nothing is drawn.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(FINAL_PICTURE_WIDTH) \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(FINAL_PICTURE)
if {![file exists $::env(FINAL_PICTURE)]} {
    utl::error FLW 260 "no picture written to $::env(FINAL_PICTURE)"
}
