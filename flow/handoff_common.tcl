# LIBRARIES
proc read_cell_lefs {} {
  global platform_dir threshold_flavors macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# One corner a session. Each corner's files are found by the SS names, because the fast SIMPLE RVT
# set ships in two releases. The macros have a typical view only, which the constraints derate.
proc corner_liberty_files {corner} {
  global lib_dir threshold_flavors macro_masters
  if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
  set files {}
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set slow [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
      lappend files [string map [list _SS_ _${corner}_] $slow]
    }
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_corner_liberty {corner} {
  foreach file [corner_liberty_files $corner] {
    read_liberty $file
  }
}
