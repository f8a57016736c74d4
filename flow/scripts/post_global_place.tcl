# After global placement: the scan chains first, then the spare cells, which stay out of them
source $::env(SCAN_STITCH_TCL)
source $::env(SPARE_CELLS_TCL)
