# INPUTS
# PICTURE_LEFS and PICTURE_DEF as for layout_picture.tcl; PICTURE_BUFFERS is the buffer list of
# recovery_buffers.tcl, PICTURE_PNG the image.
foreach variable {PICTURE_LEFS PICTURE_DEF PICTURE_BUFFERS PICTURE_PNG} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
foreach file [list {*}$::env(PICTURE_LEFS) $::env(PICTURE_DEF) $::env(PICTURE_BUFFERS)] {
  if { ![file exists $file] } {
    error "$file is missing"
  }
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# GROUPS
# One highlight group for each stage that adds repair buffers, and one for hold buffers.
set groups {3_3_place_gp 0 3_4_place_resized 1 4_cts 2 5_1_grt 3 eco_6_final 4 eco1_6_final 4 hold 5}
set block [ord::get_db_block]
set members {}
set stream [open $::env(PICTURE_BUFFERS)]
gets $stream header
while { [gets $stream line] >= 0 } {
  set fields [split $line "\t"]
  if { [llength $fields] != 9 } {
    error "$::env(PICTURE_BUFFERS): unparsed line '$line'"
  }
  lassign $fields name master area kind stage
  if { $kind == "other" } {
    continue
  }
  set key [expr {$kind == "hold" ? "hold" : $stage}]
  if { ![dict exists $groups $key] } {
    error "no group for stage $key"
  }
  if { [$block findInst $name] == "NULL" } {
    error "$name is not in $::env(PICTURE_DEF)"
  }
  dict lappend members [dict get $groups $key] $name
}
close $stream
dict for {group names} $members {
  puts "group $group: [llength $names] instances"
}

# VIEW
proc draw_picture { } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  dict for {group names} $::members {
    foreach name $names {
      gui::highlight_inst $name $group
    }
  }
  save_image -width 1000 $::env(PICTURE_PNG)
}

gui::show draw_picture false
