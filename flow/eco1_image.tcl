source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the ECO's cells and buffers, and the root clock gates
select -type Inst -name eco1_cell_* -highlight 0
select -type Inst -name eco1_buffer_* -highlight 1
select -type Inst -name u_clkctl.u_icg_* -highlight 2
save_image -resolution $::env(IMAGE_RESOLUTION) -area $::env(IMAGE_AREA) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_FILE)
