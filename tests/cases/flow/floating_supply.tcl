# One cell of the partition's power grid database loses its VDD connection
source flow/scripts/load.tcl
read_db $results/2_pdn.odb
foreach inst [[ord::get_db_block] getInsts] {
  set supply [$inst findITerm VDD]
  if {$supply != "NULL"} {
    break
  }
}
$supply disconnect
source flow/scripts/checks.tcl
check_supplies
