# Top layout picture

# Read layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw layout
# M7 to M9 cover the whole die with supply straps and slice crossings, so the
# picture leaves them out, and the supply nets too: the cells of the spine,
# the slices and the lower signal layers then show.
set hidden {}
foreach control {Layers/M7 Layers/V7 Layers/M8 Layers/V8 Layers/M9 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE_OUT)
