# Picture of a level, drawn from its DEF, with cells and macros, no supply wires, signal wires only where
# PICTURE_WIRES is 1, and a congestion map where PICTURE_CONGESTION is 1

source [file join [file dirname [info script]] open_lefs.tcl]
read_def $::env(PICTURE_DEF)

# Congestion map
# Where PICTURE_CONGESTION is 1, OpenROAD's own global route of the DEF, with the level's routing layers and
# adjustments, fills the heat map. Its router is not the flow's, so the map shows where demand lies and the
# flow's logs give the figures.
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]
if {$congestion} {
  source $::env(FLOW_DIR)/$::env(DESIGN_NAME).cfg.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 10
}

set signal_wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signal_wires] \
  -display_option [list {Heat Maps/Routing Congestion} $congestion] \
  $::env(PICTURE_PNG)
