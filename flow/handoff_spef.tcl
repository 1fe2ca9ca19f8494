source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set def_file $::env(HANDOFF_DEF)
set spef_file $::env(HANDOFF_SPEF)
set rules_file $platform_dir/rcx_patterns.rules

# Sign-off extracts in the open timer, and the router's own extractor reads the clock trees 3 to
# 9 ps faster with the same rules and cut figures, so the step stops in any other tool.
if {![string match openroad* [file tail [info nameofexecutable]]]} {
  error "[info nameofexecutable] is not the open timer, whose extractor sign-off uses"
}

# EXTRACTION SETTING
# Each corner names its model in the rules file. The platform's rules hold a single model (index 0),
# so the three corners share it and their files carry the same parasitics.
set extraction_models {SS 0 TT 0 FF 0}
if {![dict exists $extraction_models $corner]} {
  error "HANDOFF_CORNER is $corner, not one of [dict keys $extraction_models]"
}
set model [dict get $extraction_models $corner]

set input [open $rules_file]
set rules [read $input]
close $input
if {![regexp -line {^DensityRate\s+(\d+)\s+(.*)$} $rules -> count indices]} {
  error "$rules_file has no DensityRate line"
}
if {$model ni $indices} {
  error "$rules_file holds the models $indices, not $model asked for at $corner"
}
puts "handoff: $rules_file holds $count model(s) ($indices), $corner takes model $model"

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# CUT RESISTANCE
# The technology LEF leaves every cut at zero. A cut still at zero here would read its vias as
# shorts and the clock arrivals 14 to 23 ps below sign-off's, so it stops the step.
set_cut_resistances
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
  set resistance [[$tech findLayer $layer] getResistance]
  if {$resistance <= 0} { error "cut layer $layer has resistance $resistance after set_cut_resistances" }
  puts "handoff: cut $layer at $resistance ohm"
}

# EXTRACTION
define_process_corner -ext_model_index $model $corner
extract_parasitics -ext_model_file $rules_file
file mkdir [file dirname $spef_file]
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file
puts "handoff: wrote $spef_file ($corner, model $model, cut resistances of the settings)"
