# Picture of a layout from its DEF: PICTURE_DEF in, PICTURE_FILE out, optional PICTURE_LEFS,
# PICTURE_WIDTH and PICTURE_ROUTED (1 draws every layer with the signal wires)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells, macros, straps and the reserved M6 bands; no signal wires or tracks
set controls {
  Layers/* false Layers/M5 true Layers/M6 true Nets/Signal false Nets/Clock false Tracks/* false
  Instances/* true Blockages/* true
}
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  set controls {Tracks/* false Instances/Physical/* false}
}
set options {}
foreach {control value} $controls {
  lappend options -display_option [list $control $value]
}
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
