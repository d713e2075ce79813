# INPUTS
# RECOVERY_DIAG holds base/, eco/ and eco1/ of the stage databases, RECOVERY_WORK takes the outputs.
foreach variable {RECOVERY_DIAG RECOVERY_WORK} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
set diag $::env(RECOVERY_DIAG)
set work $::env(RECOVERY_WORK)
file mkdir $work/lists

# INSTANCE LIST
# A child session writes one database's instances (name, master, type, area, x, y) and ends.
if { [info exists ::env(RECOVERY_LIST_DB)] } {
  read_db $::env(RECOVERY_LIST_DB)
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set stream [open $::env(RECOVERY_LIST_FILE).part w]
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    lassign [$instance getLocation] x y
    puts $stream [join [list [$instance getName] [$master getName] [$master getType] \
      [format %.5f $area] [expr {$x / $scale}] [expr {$y / $scale}]] "\t"]
  }
  close $stream
  file rename -force $::env(RECOVERY_LIST_FILE).part $::env(RECOVERY_LIST_FILE)
  exit 0
}

# STAGES
set stages {
  2_floorplan       base/2_floorplan.odb
  3_2_place_iop     base/3_2_place_iop.odb
  3_3_place_gp      base/3_3_place_gp.odb
  3_4_place_resized base/3_4_place_resized.odb
  4_cts             base/4_cts.odb
  5_1_grt           base/5_1_grt.odb
  6_final           base/6_final.odb
  eco_6_final       eco/6_final.odb
  eco1_6_final      eco1/6_final.odb
}
foreach {stage path} $stages {
  set list $work/lists/$stage.tsv
  if { ![file exists $diag/$path] } {
    error "database $diag/$path is missing"
  }
  if { [file exists $list] && [file mtime $list] > [file mtime $diag/$path] } {
    continue
  }
  set ::env(RECOVERY_LIST_DB) $diag/$path
  set ::env(RECOVERY_LIST_FILE) $list
  exec [info nameofexecutable] -exit -no_init -threads 1 [info script] > $work/lists/$stage.log 2>@1
  if { ![file exists $list] } {
    error "no instance list for $stage, see $work/lists/$stage.log"
  }
}

# KINDS
# Names are those the tools give; registers go by their masters, whatever their names.
proc cell_kind { name master type } {
  if { $type == "CORE_SPACER" || [regexp {^(DECAP|FILL)} $master] } {
    return fill_decap
  }
  if { $type == "CORE_WELLTAP" || [string match TAPCELL* $master] } {
    return tap
  }
  if { $type == "BLOCK" } {
    return macro
  }
  if { [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master] } {
    return register
  }
  if { [regexp {^(eco_)?hold\d} $name] } {
    return hold
  }
  if { [regexp {^(rebuffer|load_slew|wire|max_length|max_cap|fanout|split)\d} $name] } {
    return repair_buffer
  }
  if { [regexp {^(clkbuf_|clock_|sram_clock_|eco1_clock_)} $name] || [string match ICG* $master] } {
    return clock_tree
  }
  if { [regexp {^(input\d|output\d|lane_input_)} $name] } {
    return port_buffer
  }
  if { [regexp {^remap\d} $name] } {
    return rebuilt_logic
  }
  if { [string match eco_* $name] } {
    return eco_logic
  }
  return logic
}

# Prefix of a tool-made name; RTL and synthesis names go together.
proc name_prefix { name } {
  if { [regexp {^(u_|_\d)} $name] || [regexp {[$\\]} $name] } {
    return (synthesis)
  }
  if { [regexp {^eco__\d} $name] || [regexp {^eco_u_} $name] } {
    return eco_<cell>
  }
  regsub {_?\d.*$} $name {} prefix
  return $prefix
}

proc getdef { table key fallback } {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $fallback}]
}

proc read_list { file } {
  set stream [open $file]
  set cells {}
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 6 } {
      error "$file: unparsed line '$line'"
    }
    lassign $fields name master type area
    dict set cells $name [list $master $type $area [cell_kind $name $master $type]]
  }
  close $stream
  if { [dict size $cells] == 0 } {
    error "$file lists no instances"
  }
  return $cells
}

# ORIGIN OF EACH CELL
# A name counts from the first database that holds it; a removal counts at the first stage
# that no longer holds a name of the stage before.
set final [read_list $work/lists/eco1_6_final.tsv]
set first_seen {}
set previous {}
set removed_count {}
set removed_area {}
foreach {stage path} $stages {
  set cells [expr {$stage == "eco1_6_final" ? $final : [read_list $work/lists/$stage.tsv]}]
  dict for {name cell} $cells {
    if { ![dict exists $first_seen $name] } {
      dict set first_seen $name $stage
    }
  }
  dict for {name cell} $previous {
    if { ![dict exists $cells $name] } {
      lassign $cell master type area kind
      set key [list [dict get $first_seen $name] $stage $kind]
      dict incr removed_count $key
      dict set removed_area $key [expr {[getdef $removed_area $key 0] + $area}]
    }
  }
  set previous $cells
}
set origin $first_seen

# TOTALS
set kinds {register logic rebuilt_logic eco_logic repair_buffer hold clock_tree port_buffer tap macro fill_decap}
set count {}
set area {}
set prefix_count {}
set prefix_area {}
dict for {name cell} $final {
  lassign $cell master type cell_area kind
  set stage [dict get $origin $name]
  dict incr count [list $stage $kind]
  dict set area [list $stage $kind] [expr {[getdef $area [list $stage $kind] 0] + $cell_area}]
  if { $kind ni {fill_decap tap macro} } {
    set key [list [name_prefix $name] $kind $stage]
    dict incr prefix_count $key
    dict set prefix_area $key [expr {[getdef $prefix_area $key 0] + $cell_area}]
  }
}
proc sum_over { table kind stages } {
  set total 0
  foreach stage $stages {
    set total [expr {$total + [getdef $table [list $stage $kind] 0]}]
  }
  return $total
}
set stage_names [dict keys $stages]

# REPORT
set report [open $work/recovery_cells.txt w]
set csv [open $work/recovery_cells.csv w]
puts $csv "stage,kind,count,area_um2,status"
puts $report "Cells of eco1/6_final.odb (release 1.1 top) by kind"
puts $report [format "%-14s %8s %12s" kind count area_um2]
set placed_count 0
set placed_area 0
foreach kind $kinds {
  set kind_count [sum_over $count $kind $stage_names]
  set kind_area [sum_over $area $kind $stage_names]
  puts $report [format "%-14s %8d %12.2f" $kind $kind_count $kind_area]
  if { $kind ni {fill_decap tap macro} } {
    incr placed_count $kind_count
    set placed_area [expr {$placed_area + $kind_area}]
  }
}
puts $report [format "%-14s %8d %12.2f" "standard cells" $placed_count $placed_area]
puts $report "(standard cells: all but taps, fill, decap and the 6 macros)"

puts $report "\nCells of 1.1 by the stage whose database first holds their name (count / area um2)"
puts -nonewline $report [format "%-18s" stage]
foreach kind [lrange $kinds 0 end-1] {
  puts -nonewline $report [format " %18s" $kind]
}
puts $report ""
foreach stage $stage_names {
  puts -nonewline $report [format "%-18s" $stage]
  foreach kind [lrange $kinds 0 end-1] {
    set cell_count [getdef $count [list $stage $kind] 0]
    set cell_area [getdef $area [list $stage $kind] 0]
    puts -nonewline $report [format " %8d/%9.1f" $cell_count $cell_area]
    if { $cell_count > 0 } {
      puts $csv [format "%s,%s,%d,%.3f,kept" $stage $kind $cell_count $cell_area]
    }
  }
  puts $report ""
}

puts $report "\nCells removed by a later stage (count / area um2 as last held)"
puts $report [format "%-18s %-18s %-14s %8s %10s" added removed kind count area_um2]
dict for {key removed_cells} $removed_count {
  lassign $key stage removed_at kind
  set cell_area [dict get $removed_area $key]
  puts $report [format "%-18s %-18s %-14s %8d %10.2f" $stage $removed_at $kind $removed_cells $cell_area]
  puts $csv [format "%s,%s,%d,%.3f,removed_by_%s" $stage $kind $removed_cells $cell_area $removed_at]
}

puts $report "\nName prefixes in 1.1 (standard cells)"
puts $report [format "%-16s %-14s %-18s %8s %10s" prefix kind stage count area_um2]
foreach key [lsort [dict keys $prefix_count]] {
  lassign $key prefix kind stage
  puts $report [format "%-16s %-14s %-18s %8d %10.2f" $prefix $kind $stage \
    [dict get $prefix_count $key] [dict get $prefix_area $key]]
}
close $csv
close $report
puts "wrote $work/recovery_cells.txt and $work/recovery_cells.csv"
