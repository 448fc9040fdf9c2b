# -----------------------------------------------------------------------------
# picture.tcl  layout and congestion pictures from a DEF
# -----------------------------------------------------------------------------

# Runs in openroad with QT_QPA_PLATFORM=offscreen. PICTURE_DEF names the
# layout and PICTURE_DIR the folder for the PNG files. With
# PICTURE_CONGESTION, the router's congestion report, its crowded gcell edges
# are drawn as markers over the estimated routing demand of the placement.

set build_dir $::env(FLOW_BUILD)
source $build_dir/setup_generated.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set out_dir [file normalize $::env(PICTURE_DIR)]
set width   2400
set start   [clock seconds]

proc show_only {patterns} {
  gui::set_display_controls "*" visible false
  foreach pattern $patterns {
    gui::set_display_controls $pattern visible true
  }
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

proc draw_congestion {out_dir width category} {
  gui::fit
  gui::select_marker_category $category
  show_only {"Instances/*" "Misc/Scale bar" "Heat Maps/Estimated Congestion (RUDY)"}
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width $width $out_dir/congestion.png
}

proc draw_layout {out_dir width} {
  gui::fit
  show_only {"Layers/*" "Nets/*" "Instances/*" "Shape Types/*" "Misc/Instances/Pins" "Misc/Scale bar"}
  save_image -width $width $out_dir/layout.png

  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width $width $out_dir/signals.png

  gui::set_display_controls "Shape Types/Routing/*"        visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  save_image -width $width $out_dir/placement.png

  show_only {"Layers/*" "Shape Types/*" "Nets/Clock" "Instances/StdCells/Clock tree/*"
             "Instances/StdCells/Sequential" "Instances/Macro" "Misc/Scale bar"}
  save_image -width $width $out_dir/clocks.png
}

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

# The pictures are drawn by a window opened from this session: one started
# with -gui wrote no file here (GUI-0078).
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) ne ""} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Congestion" $::env(PICTURE_CONGESTION)]
  puts "picture: [$category getMarkerCount] congested edges from the router's report"
  gui::show [list draw_congestion $out_dir $width $category] false
} else {
  gui::show [list draw_layout $out_dir $width] false
}

foreach name {layout signals placement clocks congestion} {
  if {[file exists $out_dir/$name.png] && [file mtime $out_dir/$name.png] >= $start} {
    puts "picture: $out_dir/$name.png"
  }
}
exit
