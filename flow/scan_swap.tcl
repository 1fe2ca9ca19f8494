source flow/settings.tcl
load_stage 2_3_io

set block [ord::get_db_block]
set db [ord::get_db]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and flavor, which keeps D, CLK and QN. The
# synchronizer stages stay plain flops, so they never shift. The database refuses a master with
# more pins in place, so the scan flop is a new instance that takes over name and connections.
proc replace_master {inst master} {
  set name [$inst getName]
  set scan [odb::dbInst_create $::block $master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  $scan setOrient [$inst getOrient]
  odb::dbInst_destroy $inst
  $scan rename $name
  return $scan
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> plain flavor]} continue
  if {[matches_any [$inst getName] [list $synchronizer_pattern $synchronizer_out_pattern]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_swap $plain]_ASAP7_75t_$flavor"]
  set scan [replace_master $inst $scan_master]
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, synchronizer flops kept plain: $kept"

# Flops without a scan twin are left out of the chains and named here.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[regexp {^(SDFH|ICG)} [$master getName]]} continue
  if {[matches_any [$inst getName] [list $synchronizer_pattern $synchronizer_out_pattern]]} continue
  puts "not scanned: [$inst getName] ([$master getName])"
}

save_stage 2_4_scan
