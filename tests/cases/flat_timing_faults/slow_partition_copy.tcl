# One partition copy whose cells are half as fast again, as a copy built from a slower netlist
# would be. Flat timing must see it through the hierarchy.
# Expect: FAIL flat timing func slow: setup -
set_timing_derate -late -cell_delay 1.5 [get_cells u_chan2/*]
