# Azores-MV layout picture

source [file join [file dirname [file normalize [info script]]] setup.tcl]

if {[info exists ::env(FLOW_PICTURE)]} {
  set stage $::env(FLOW_PICTURE)
} else {
  set stage 3_place
}

set width 2400
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
set picture $report_dir/$stage.png
if {[info exists ::env(FLOW_PICTURE_OUT)]} {
  set picture $::env(FLOW_PICTURE_OUT)
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Draw cells, macros and pins without the grid and wires, or with the signal
# wires of a routed design.
if {[info exists ::env(FLOW_PICTURE_WIRES)]} {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $picture
} else {
  save_image -width $width -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Misc/Instances/Names false} $picture
}
puts "picture: $picture"
