# Layout picture for the README

source flow/common.tcl
set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$out/5_place.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$out/reports/layout.png"}]

read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $layout

# Cells and macros; M4 shows the macros filled, since nothing else is drawn
# on it before routing, and the supply straps above would hide the cells
proc draw {picture} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 640 $picture
}

file mkdir [file dirname $picture]
gui::show [list draw [file normalize $picture]] false
