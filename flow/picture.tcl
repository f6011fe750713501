# ------------------------------------------------------------------------------
# picture.tcl : layout picture from the final DEF
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The straps hide the floorplan at this size, so the picture shows the signal
# and clock routing, the macros and the pins.
set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.35 {*}$options $::env(IMAGE)
