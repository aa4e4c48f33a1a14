# Placement review: global-route congestion estimate and pictures of the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_grt_paths.rpt
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  >> $::env(REPORTS_DIR)/3_place_grt_paths.rpt

proc csc_save_images {prefix} {
  set block [ord::get_db_block]
  set resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDX]] / 1600.0}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution $resolution ${prefix}_place.png

  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  save_image -resolution $resolution ${prefix}_grid.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $resolution ${prefix}_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution ${prefix}_rudy.png
}
gui::show "csc_save_images $::env(REPORTS_DIR)/$::env(DESIGN_NAME)" false
