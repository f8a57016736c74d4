# The write pointers lost their stage names, so this exception matches no register
set_false_path -hold -from [get_cells *u_rx*write_grey*]
