# Layout picture

# Read layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw layout
save_image -width 1200 $::env(PICTURE_OUT)
