# SKEW SCHEDULE
# Each entry is an instance pattern, its clock offset in ps against the mean arrival at the
# unscheduled registers of its clock, and the reason. A negative offset clocks the instances early.
# Port registers never appear here, because sign-off holds them within 30 ps of the mean.
set skew_schedule {
  {g_bank*.u_bank.g_ram*.u_ram.u_macro} -70
  {The tag read (240 ps from clock to output, derated) into the way compare had 3 to 24 ps of
   setup slack at placement with ideal clocks, while the address and write data into the same
   macros had 40 to 97 ps. Routed with 60 ps asked for, the read paths kept -2 to 35 ps and the
   inputs 17 to 70 ps, so 10 ps more moves to the read side.}

  {u_home_cache.g_way*.u_ram.u_macro} -60
  {Clocked early with the tag macros. Reads keep over 200 ps and writes over 100 ps of setup
   slack, and the early clock gives the inputs the 50 ps hold that the macros need at FF.}

  {u_line_stage.u_*.u_macro} -100
  {Reads have setup to spare and writes do not. On the routed layout of release 1.0 (-60 asked),
   reads kept 389 ps of setup at SS and 139 ps of hold at FF. Writes kept 5 to 10 ps of setup, but
   only behind 50 to 100 ps of hold cells that shift mode had put beside the write pins for the host
   queue lanes, which scan_clk reaches about 45 ps before the staging macros. Without those cells
   writes would keep about 105 ps of setup and the lanes would miss shift hold by 31 ps. Another
   40 ps of early clock meets most of that hold without cells and leaves writes about 65 ps.}
}
