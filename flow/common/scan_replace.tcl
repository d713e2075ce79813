set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "The design has no scan_en port."
}
set enable_net [$scan_enable getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# SWAP
# Flops with an asynchronous reset belong to the synchronizer wrappers and have no
# scan twin, so they stay off the chains.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix] } {
    if { [regexp {^(DFF|DHL|DLL)} $name] } {
      dict incr kept $name
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if { $twin == "NULL" } {
    dict incr kept $name
    continue
  }

  set inst_name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pins {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 911 "Replaced $swapped flip-flops by scan flip-flops."
dict for {master count} $kept {
  utl::info FLW 912 "Left $count instances of $master off the chains."
}
