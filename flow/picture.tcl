source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply straps and rails would hide the placement at this size.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
