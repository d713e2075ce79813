# CLOCK GATES
# The RTL's clock gates are the kit's RVT ICGx1. They head the branches that carry the lane's
# latest registers, so each takes its LVT twin, about 7 ps faster at SS (trial S3: 278.5 ps
# of insertion delay against a share of about 277 ps).
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
    incr swapped
  }
}
utl::info FLW 990 "Swapped $swapped RTL clock gates to LVT."

source [file join [file dirname [info script]] .. common pre_cts.tcl]
