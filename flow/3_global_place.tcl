# Global placement, timing-driven

source [file join [file dirname [info script]] settings.tcl]

open_stage $pnr_dir/2_pdn.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
