# Layout picture

# Read the views and the placed design
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells and macros without the supply straps
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
