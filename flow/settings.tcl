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

# TOOL HOOKS
source tools/layout_hooks.tcl

# FLOORPLAN
# The die is an L. The notch at the northeast corner, outside the die, holds the fabric link layer.
# The height gives 62% starting utilization of the L's core for the synthesis at RTL freeze
# (42,229 um2 of cells and macros), on whole rows. The notch takes half the height.
set die_width 302.0
set die_height 275.4
set notch_x 202.0
set notch_y 137.7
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
# The router takes the notch, which lies outside the die, as a wide obstruction on every layer. A
# pin that ends on a notch edge touches it, and one set back less than the wide-metal spacing
# (72 nm on M4 to M7) breaks that rule, so the notch pins stop two M4 pitches inside the edge.
set notch_pin_inset 0.096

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
# No layer gives up global routing capacity. Each layer is 16 to 31% used, the global route ends
# without overflow, and its spots over capacity (1% of the die, at most 118%, beside the bank 4
# macros, where M1 to M4 stop) route clean in detail.
set routing_adjustments {}

# FILL
# Each threshold flavor needs fillers of its own, because the gaps take the implant of their neighbours.
set fill_cells {}
foreach flavor $threshold_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set physical_cells {TAPCELL_* FILLER* DECAP*}

# PLACEMENT
# The smallest sizes stay out of placement as in synthesis, and so do clock gates and flops without a scan twin.
set dont_use {DFFHQx4_* DFFLQx4_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set place_density 0.62

# SCAN
set scan_chains 16
# Ports scan_in[0:1] and scan_out[0:1] serve host_clk, [2:13] core_clk and [14:15] fab_clk. This
# split gives the shortest longest chain (1,712 host flops a chain at the first placement).
set scan_chains_per_clock {host_clk 2 core_clk 12 fab_clk 2}
set scan_band 8.0
set functional_clocks {core_clk host_clk fab_clk}
# Both stages of every synchronizer (kdir_sync, kdir_reset_sync) stay plain flops, out of the chains.
set synchronizer_pattern {*sync_stage1*}
set synchronizer_out_pattern {*sync_stage2*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
# Hold margin in ps, in both modes, for the repairs ahead of routing.
set hold_margin 5
# The routed stages repair hold to the sign-off aim of 5 ps at FF in both modes, plus 1 ps. The
# flow's extraction is sign-off's, and on the same SPEF the router's timer read hold within 0.2 ps
# and setup within 0.8 ps of sign-off's (runs/closure.rst, section "Extraction matched to
# sign-off").
set routed_hold_margin 6
set shift_eco_hold_margin $routed_hold_margin
set clock_muxes {u_clock_reset.u_*_clock_mux.u_select}
set clock_mux_cell AO22x2_ASAP7_75t_SL

# TEST NETS
# scan_en and scan_mode are held by case analysis in both timed modes, and the repair leaves every
# net behind a constant as it stands. Their trees are therefore repaired with the case analysis
# lifted, which is how sign-off judges their slew. Values are those of each mode's constraints.
set test_ports {scan_en scan_mode}
set test_port_values {func 0 shift 1}
# Slew limit kept in hand, in percent, against the wire that routing adds after placement.
set design_rule_slew_margin 10
set scan_enable_tile 40.0
set scan_enable_buffer BUFx8_ASAP7_75t_R
set port_buffer BUFx8_ASAP7_75t_R
set scan_clock_buffer BUFx8_ASAP7_75t_SL

# EXTRACTION
# The technology LEF gives the cut layers no resistance, so an extraction from it alone reads every
# via as a short, and the clock trees about 20 ps fast. Each cut takes the platform's figure
# (setRC.tcl, set_layer_rc -via, there in kilohms), as sign-off's extraction does. V9 has none
# there and takes V8's; both carry only the supply grid, which is not extracted.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# The router's own extractor read the mean clock arrivals 3 to 9 ps below sign-off's extraction
# with the same rules and via figures, so timing extraction runs in the open timer, whose
# extractor is sign-off's.
set extraction_run {openroad -exit -no_init -threads 1}

proc set_cut_resistances {} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# TIMING CORNERS
# From the clock tree on, every stage times SS and FF together, so that hold repair sees the fast
# corner. The SS files name their FF twins, because one group has two FF releases.
set timing_corners {ss ff}
set corner_tags {ss SS ff FF}

# COMMON STEPS
proc read_libraries {{corners {}}} {
  global platform_dir lib_dir macro_masters threshold_flavors corner_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {[llength $corners] == 0} {
    foreach flavor $threshold_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
      }
    }
    foreach macro $macro_masters {
      read_liberty $lib_dir/$macro.lib
    }
    return
  }

  # The macros have a typical view only, which stands for every corner.
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach flavor $threshold_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set slow [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
        read_liberty -corner $corner [string map [list _SS_ _${tag}_] $slow]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc load_stage {name {corners {}}} {
  global build_dir platform_dir
  read_libraries $corners
  read_db $build_dir/$name.odb
  read_sdc constraints/kdir_func.sdc
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Clock name, rise arrival midway between early and late, and late arrival at a clock pin, in ps.
proc clock_arrival {pin {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}] $late]
    }
  }
  return {}
}

proc lift_test_ports {} {
  foreach port $::test_ports { unset_case_analysis [get_ports $port] }
}

proc hold_test_ports {mode} {
  set value [dict get $::test_port_values $mode]
  foreach port $::test_ports { set_case_analysis $value [get_ports $port] }
}

proc repair_test_nets {mode slew_margin} {
  lift_test_ports
  repair_design -slew_margin $slew_margin
  hold_test_ports $mode
}

# Slew, capacitance and fanout violations with the test ports free.
proc design_rule_violations {mode} {
  lift_test_ports
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  hold_test_ports $mode
  return [regexp -all {\(VIOLATED\)} $text]
}

# Signal ports whose net meets anything but one buffer, or is driven by anything but a buffer.
proc unbuffered_ports {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set iterms [$net getITerms]
    set buffered [expr {[llength $iterms] == 1}]
    foreach iterm $iterms {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {!$buffered} { lappend missing [$bterm getName] }
  }
  return $missing
}

# Setup and hold by clock at each corner, in ps.
proc report_slacks {corners {groups {}}} {
  global functional_clocks
  if {[llength $groups] == 0} { set groups [concat $functional_clocks {{path delay}}] }
  foreach corner $corners {
    foreach {check kind} {max setup min hold} {
      foreach group $groups {
        set worst [find_timing_paths -scenes $corner -path_delay $check -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} continue
        set total 0.0
        set endpoints 0
        foreach path [find_timing_paths -scenes $corner -path_delay $check -path_group [list $group] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [$path slack]}]
          incr endpoints
        }
        puts [format "%s %s %s: worst %.1f ps, tns %.1f ps, %d failing endpoints" $kind $corner $group \
          [expr {[[lindex $worst 0] slack] * 1e12}] [expr {$total * 1e12}] $endpoints]
      }
    }
  }
}

# Extraction runs in the open timer's session on the stage's DEF (flow/extract.tcl), and reaches
# this one through a SPEF, which every corner reads, because one read would leave the fast corner
# on the slow corner's wires.
proc extract_for_timing {name corners} {
  global build_dir extraction_run
  set def_file $build_dir/$name.extract.def
  set spef_file $build_dir/$name.spef
  file delete -force $spef_file
  write_def $def_file
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  exec {*}$extraction_run flow/extract.tcl >& $build_dir/logs/$name.extract.log
  file delete $def_file
  if {![file exists $spef_file]} { error "extraction wrote no $spef_file" }
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# Router violations from its report, and the routed wire length.
proc report_route_results {drc_report} {
  if {![file exists $drc_report]} { error "router report $drc_report is missing" }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
  }
  puts "router violations: $violations"
  puts [format "wire length: %.0f um" [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc strap {settings} {
  dict with settings {
    return [list -width $width -spacing $spacing -pitch $pitch -offset $offset]
  }
}
