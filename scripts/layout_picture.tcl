# Layout picture

# Read the routed level
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw it without the rails, the supply straps and the cell names, which hide the signal wires
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
