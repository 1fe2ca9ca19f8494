source flow/settings.tcl
load_stage 3_1_global

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# In functional mode every clock mux passes its own clock, so the timer's register query gives
# each scan flop its domain.
set members {}
set counted 0
foreach clock $functional_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend members $clock $inst
    incr counted
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$counted != $scan_flops} {
  error "$scan_flops scan flops, but $counted of them in a functional clock domain"
}

# CHAINS PER DOMAIN
# The split is fixed in the settings, because the functional-mode SDC times each scan port on the
# clock of its chain.
set domains [dict keys $scan_chains_per_clock]
set split [dict values $scan_chains_per_clock]
if {[tcl::mathop::+ {*}$split] != $scan_chains} {
  error "the chains per clock ($scan_chains_per_clock) do not add up to $scan_chains"
}
foreach domain $domains {
  if {![dict exists $members $domain]} { error "no scan flops in $domain" }
}
if {[lsort [dict keys $members]] ne [lsort $domains]} {
  error "scan flops in [dict keys $members], chains for $domains"
}
set longest 0
set shortest inf
foreach domain $domains count $split {
  set size [llength [dict get $members $domain]]
  set longest [expr {max($longest, ($size + $count - 1) / $count)}]
  set shortest [expr {min($shortest, $size / $count)}]
}
puts [format "chains: %s, longest over shortest %.3f" $scan_chains_per_clock [expr {$longest / double(max($shortest, 1))}]]

# PARTITION BY LOCATION
# Each domain's flops are cut into its chains by recursive bisection across the wider side of
# their bounding box. Inside a chain, flops follow a serpentine over bands of rows.
proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bisect {insts count} {
  if {$count == 1} { return [list $insts] }
  set xs [lmap inst $insts {centre $inst x}]
  set ys [lmap inst $insts {centre $inst y}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? "x" : "y"}]
  set keyed [lsort -integer -index 0 [lmap inst $insts {list [centre $inst $axis] $inst}]]
  set low_count [expr {$count / 2}]
  set cut [expr {round([llength $keyed] * double($low_count) / $count)}]
  set low [lmap pair [lrange $keyed 0 [expr {$cut - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $cut end] {lindex $pair 1}]
  return [concat [bisect $low $low_count] [bisect $high [expr {$count - $low_count}]]]
}

set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set row [expr {[centre $inst y] / $::band}]
    set x [centre $inst x]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
foreach domain $domains count $split {
  foreach group [bisect [dict get $members $domain] $count] {
    lappend chains [list $domain [serpentine $group]]
  }
}

# PORTS
# scan_in pins lie at the west end of the south edge and scan_out pins at the east end. The domains
# take ports in the settings' order, and inside a domain chains take them in the order of their
# centres from west to east. Each chain starts at the end nearer its scan_in.
proc pin_centre {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
  expr {abs([centre $inst x] - [lindex $point 0]) + abs([centre $inst y] - [lindex $point 1])}
}

set keyed {}
foreach chain $chains {
  lassign $chain domain flops
  set sum 0
  foreach inst $flops { incr sum [centre $inst x] }
  lappend keyed [list [lsearch -exact $domains $domain] [expr {$sum / [llength $flops]}] $chain]
}
set chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# STITCHING
# SDFH has only QN, so each flop shifts the inverse of its predecessor's bit. The last flop reaches
# scan_out through a buffer, because the port's net may be shared with constant drivers.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build_dir/scan_chains.txt w]
puts $report "chain\tclock\tlength\thead\ttail"
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set scan_in [pin_centre "scan_in\[$index\]"]
  if {[distance [lindex $flops end] $scan_in] < [distance [lindex $flops 0] $scan_in]} {
    set flops [lreverse $flops]
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }
  set tail [lindex $flops end]
  if {[string match $synchronizer_pattern [$tail getName]]} {
    error "chain $index ends on the synchronizer stage [$tail getName]"
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_chain_${index}_out"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_${index}_out_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set location [$tail getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED

  puts $report "$index\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[$tail getName]"
  incr index
}
close $report
puts "stitched $index chains over $scan_flops flops"

save_stage 3_2_stitch
