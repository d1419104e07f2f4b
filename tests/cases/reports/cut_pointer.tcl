# The placed partition with bit 0 of group a's write pointer cut off its first synchronizer stage
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set stage [sta::sta_to_db_inst [get_cells {u_buffer_a.u_write_pointer_sync.stage[0]$_SDFF_PN0_}]]
set input [$stage findITerm D]
$input disconnect
$input connect [odb::dbNet_create $block case_open_pointer]
write_db $::env(CASE_DATABASE)
