source flow/settings.tcl
load_stage 2_1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins. Nothing is drawn above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap $m7_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRIDS
# The macros' M4 supply stripes are strapped on M5, which joins the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeram_.* fakeregfile_.*} \
  -voltage_domains CORE -halo [list $macro_halo 0.5 $macro_halo 0.5]
add_pdn_stripe -grid macros -layer M5 {*}[strap $macro_m5_strap]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 2_2_pdn
