# An eye map dropped on the partition's floorplan, half outside its core
source flow/scripts/load.tcl
read_lef $platform/lef/fakeram_256x128.lef
read_db $results/2_floorplan.odb
set block [ord::get_db_block]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] misplaced_eye_map]
$sram setOrigin 0 0
$sram setPlacementStatus FIRM
source flow/scripts/checks.tcl
check_macros
