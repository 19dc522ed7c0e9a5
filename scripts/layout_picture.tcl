# Layout picture

# Read the layout named by the environment
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw it small
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
