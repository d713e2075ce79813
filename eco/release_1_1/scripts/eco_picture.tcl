foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ADDED CELLS
# The cells of the final layout that its start lacks, from a list of names, one a line.
set added {}
set list [open $::env(PICTURE_ADDED)]
foreach name [split [read $list] "\n"] {
  if { $name != "" } {
    lappend added $name
  }
}
close $list
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $added {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 995 "$name is not in the layout."
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]

# VIEW
# The added cells are highlighted over the placement, in the window around them.
proc draw_picture { } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::added {
    gui::highlight_inst $name 0
  }
  set dbu $::dbu
  gui::zoom_to [expr {($::x0 - $::margin) / double($dbu)}] [expr {($::y0 - $::margin) / double($dbu)}] \
    [expr {($::x1 + $::margin) / double($dbu)}] [expr {($::y1 + $::margin) / double($dbu)}]
  save_image -width 1000 $::env(PICTURE_PNG)
}

gui::show draw_picture false
