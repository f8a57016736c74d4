# Database of a DEF, for the flow steps that read one
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
write_db $::env(OUT_ODB)
