source flow/settings.tcl

# DESIGN
read_libraries
read_verilog $netlist
link_design kdir
read_sdc constraints/kdir_func.sdc
source $platform_dir/setRC.tcl

# OUTLINE
set die_outline [list \
  0 0 \
  $die_width 0 \
  $die_width $notch_y \
  $notch_x $notch_y \
  $notch_x $die_height \
  0 $die_height]
set low $core_margin
set core_outline [list \
  $low $low \
  [expr {$die_width - $low}] $low \
  [expr {$die_width - $low}] [expr {$notch_y - $low}] \
  [expr {$notch_x - $low}] [expr {$notch_y - $low}] \
  [expr {$notch_x - $low}] [expr {$die_height - $low}] \
  $low [expr {$die_height - $low}]]
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer

source flow/macros.tcl
source flow/tap.tcl

save_stage 2_1_floorplan
