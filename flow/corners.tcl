# ==============================================================================
# corners.tcl  Slow and fast Liberty views for the clock tree onwards
# ==============================================================================

# Setup closes at the slow corner, hold at both. The macros have a typical view
# only, which serves both corners under the constraints' macro derates.
set corner_tags {slow SS fast FF}
set vt_tags     {R L SL}
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

define_corners {*}[dict keys $corner_tags]

# cells first, since the first library sets the time unit (ps)
dict for {corner tag} $corner_tags {
  set files {}
  foreach vt $vt_tags {
    dict for {group date} $cell_groups {
      set base $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib
      if {[file exists $base.gz]} {
        lappend files $base.gz
      } else {
        lappend files $base
      }
    }
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
  set corner_files($corner) $files
}
