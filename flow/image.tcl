foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]

read_lefs
read_def $::env(FLOW_DEF)

# The supply grid would hide the cells, and the rails make the file large
save_image -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} $::env(FLOW_IMAGE)
