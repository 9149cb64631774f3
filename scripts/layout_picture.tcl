# PNG of a layout from its DEF: openroad -exit scripts/layout_picture.tcl
# Environment: PICTURE_DEF, PICTURE_PNG, optional PICTURE_WIDTH (pixels)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} { error "picture: no image written" }
