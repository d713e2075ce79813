# DATABASE
# A DEF is read with the LEFs in CHECK_LEFS.
set database $::env(CHECK_DB)
if { ![file exists $database] } {
  error "database '$database' is missing"
}
if { [file extension $database] == ".def" } {
  foreach lef $::env(CHECK_LEFS) {
    if { ![file exists $lef] } {
      error "LEF '$lef' is missing"
    }
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES AND TIES
# Places are the placed origin of each cell, as in DEF. Only flip-flops have a clock net.
set rows {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if { ![regexp {^(spare_c[0-9]{3})_(.+)$} $name -> cluster suffix] } {
    continue
  }
  set role [expr {$suffix in {tielo tiehi} ? "tie" : "spare"}]
  set clock -
  set clock_pin [$instance findITerm CLK]
  if { $clock_pin != "NULL" } {
    set net [$clock_pin getNet]
    set clock [expr {$net == "NULL" ? "none" : [$net getName]}]
  }
  lassign [$instance getLocation] x y
  lappend rows [list $name [[$instance getMaster] getName] $role $cluster \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $clock]
}
if { [llength $rows] == 0 } {
  error "no spare cluster in $database"
}

# MAP
set output $::env(SPARE_MAP)
file mkdir [file dirname $output]
set stream [open $output.new w]
puts $stream [join {instance cell role cluster x_um y_um clock} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $stream [join $row \t]
}
close $stream
file rename -force $output.new $output

set clusters [llength [lsort -unique [lmap row $rows { lindex $row 3 }]]]
set ties [llength [lsearch -all -index 2 $rows tie]]
puts "[llength $rows] cells in $clusters clusters ([expr {[llength $rows] - $ties}] spares, $ties ties) written to $output"
