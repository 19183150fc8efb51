source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros: the cells show by their M1, the supply rails and every layer above are hidden
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] != 1} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# At this size single cells are below a pixel, so the placement density map stands in for them
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 480 {*}$options $::env(PICTURE)
