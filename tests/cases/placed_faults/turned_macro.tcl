# A capture buffer is dropped onto the cells, turned on its side
read_lef -library $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram7_256x32]
set inst [odb::dbInst_create $block $master u_stray_buffer]
set core [$block getCoreArea]
$inst setOrient R90
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
