source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

read_lefs
read_def $::env(PICTURE_DEF)

# cell outlines only, at a scale where the placer still draws them; the supply straps and block
# obstructions would cover the placement. A routed picture shows the signal wires instead.
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_ROUTED)]} {
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/names false} \
    [file normalize $::env(PICTURE_FILE)]
} else {
  save_image -resolution $resolution \
    -display_option {Nets/* false} \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/names false} \
    [file normalize $::env(PICTURE_FILE)]
}
