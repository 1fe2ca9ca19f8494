# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
# Layout may swap cells to SLVT where placed timing needs it. Synthesis maps to LVT and RVT only.
set threshold_flavors {R L SL}

set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set_thread_count $::env(FLOW_THREADS)

# FLOORPLAN
# The die is an L. The notch at the northeast corner, outside the die, holds the fabric link layer.
# The height gives 62% starting utilization at TXN_DEPTH 16 (44,540 um2 of cells and macros).
set die_width 302.0
set die_height 290.25
set notch_x 202.0
set notch_y 145.26
set core_margin 1.08

# Each bank is a facing pair (MY, channel, R0), and neighbouring banks abut back to back.
set bank_channel 16.5
set memory_channel 16.5
set south_band 16.2
set macro_halo 1.08

# PINS
set pin_spacing 0.45
set pin_layer_spacing 0.45
set pin_length 0.25
set pin_corner_keepout 1.5

# POWER GRID
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.192 pitch 10.8 offset 2.7}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 4.0 offset 1.0}
set tap_distance 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PLACEMENT
# The smallest sizes stay out of placement as in synthesis, and so do clock gates and flops without a scan twin.
set dont_use {DFFHQx4_* DFFLQx4_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set place_density 0.62

# SCAN
set scan_chains 16
set scan_band 8.0
set functional_clocks {core_clk host_clk fab_clk}
# Both stages of every synchronizer (kdir_sync, kdir_reset_sync) stay plain flops, out of the chains.
set synchronizer_pattern {*sync_stage1*}
set synchronizer_out_pattern {*sync_stage2*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# COMMON STEPS
proc read_libraries {} {
  global platform_dir lib_dir macro_masters threshold_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc load_stage {name} {
  global build_dir platform_dir
  read_libraries
  read_db $build_dir/$name.odb
  read_sdc constraints/kdir_func.sdc
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc strap {settings} {
  dict with settings {
    return [list -width $width -spacing $spacing -pitch $pitch -offset $offset]
  }
}
