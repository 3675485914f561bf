# One buffer left unplaced

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master unplaced_buffer]
puts "unplaced: [$inst getName] added with status [$inst getPlacementStatus]"
