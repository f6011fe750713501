# ------------------------------------------------------------------------------
# picture.tcl : layout picture from the final DEF
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Signal routing hides the floorplan at this size, so the picture shows the
# cells, the macros, the M8 and M9 straps and the pins.
set hidden {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.35 {*}$options $::env(IMAGE)
