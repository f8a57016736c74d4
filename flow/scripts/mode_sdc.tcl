# Constraints of one mode written out flat, for the views of a saved step

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(MODE_ODB)
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_OUT)
