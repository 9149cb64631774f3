# PNG of a layout from its DEF: openroad -exit scripts/layout_picture.tcl
# Environment: PICTURE_DEF, PICTURE_PNG, optional PICTURE_WIDTH (pixels), and for a
# picture of a few cells PICTURE_AROUND (instances), PICTURE_NETS and PICTURE_REACH (um)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set area {}

# Crop to the named instances, which are highlighted with the named nets
if {[info exists ::env(PICTURE_AROUND)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[info exists ::env(PICTURE_REACH)] ? $::env(PICTURE_REACH) : 5.0}]
  set xs {}
  set ys {}
  foreach name [split $::env(PICTURE_AROUND)] {
    if {$name eq ""} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no instance $name" }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    select -type Inst -name $name -highlight 0
  }
  foreach name [split [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}]] {
    if {$name ne ""} { select -type Net -name $name -highlight 1 }
  }
  set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $reach}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $reach}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $reach}]]
}
if {$area eq ""} {
  save_image -width $width $::env(PICTURE_PNG)
} else {
  save_image -area $area -width $width $::env(PICTURE_PNG)
}
if {![file exists $::env(PICTURE_PNG)]} { error "picture: no image written" }
