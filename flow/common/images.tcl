# Pictures of the layout for the run records: cells, clock tree and wires (PNG)
proc csc_save_images {prefix} {
  set block [ord::get_db_block]
  set box [$block getBBox]
  set resolution [expr {[ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]] / 1600.0}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  save_image -resolution $resolution ${prefix}_cells.png

  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -resolution $resolution ${prefix}_wires.png

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  save_image -resolution $resolution ${prefix}_clock.png
}
