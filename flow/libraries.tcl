# ==============================================================================
# libraries.tcl  Slow-corner Liberty views for every layout stage
# ==============================================================================

set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set vt_tags       {R L SL}

# cells first, since the first library sets the time unit (ps)
foreach vt $vt_tags {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

# macros, typical view only
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
