# Picture of a placed or routed DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply nets hide the cells on the top's mesh, so a picture may leave them out.
set options {}
if {[info exists ::env(IMAGE_NO_SUPPLY)]} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
