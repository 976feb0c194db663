# ============================================================================
# picture.tcl
# Small layout picture of a level
# ============================================================================

set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

proc save_picture { level stage } {
  # About 3000 pixels across the die, so that single cells are drawn; make
  # scales the picture down afterwards.
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr { [ord::dbu_to_microns [$die dx]] / 3000.0 }]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  # Routed levels show their signal wires, without the fill cells
  gui::set_display_controls "Nets/*" visible [expr { $stage ne "place" }]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution build/$level/$stage.png
}

# The drawing needs the GUI's event loop, which gui::show starts.
gui::show "save_picture $level $stage" false
