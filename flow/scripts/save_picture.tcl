# Picture of a layout, drawn from its DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins only: the supply straps would hide the placement
set resolution [expr { [info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1 }]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PNG)
