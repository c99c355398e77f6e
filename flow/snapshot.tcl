source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
# Routed pictures are kept smaller, since every wire shows
set pixels [expr {[regexp {rout|eco} $stage] ? 400 : 800}]
set resolution [expr {double([$die yMax]) / $dbu / $pixels}]

# PLACEMENT
gui::clear_highlights -1
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# Routed stages show the signal layers, the others the memory pins on M4
if {[regexp {rout|eco} $stage]} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_display_controls "Layers/M4" visible true
}
gui::set_display_controls "Shape Types/Pins" visible true
save_image -area $area -resolution $resolution $report_dir/$stage.png
exit
