# ==============================================================================
# views_common.tcl  Corner libraries and file headers for the views
# ==============================================================================

# Cell groups with their release dates, as in corners.tcl; cells first, since
# the first library sets the time unit (ps)
proc read_corner_libraries {tag {corner ""}} {
  global platform_dir
  set target [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {R L SL} {
    dict for {group date} $groups {
      set base $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib
      if {[file exists $base.gz]} {
        read_liberty {*}$target $base.gz
      } else {
        read_liberty {*}$target $base
      }
    }
  }

  # macros, typical view only
  foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty {*}$target $platform_dir/lib/NLDM/$master.lib
  }
}

# Copy a written view under the project's header, without the writer's own
# leading comment lines, which carry its version and would change the file
# with every release of the tool.
proc finish_view {raw target header} {
  set in [open $raw r]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  while {[llength $lines] && [regexp {^\s*(#|/\*)} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set out [open $target w]
  puts $out $header
  puts $out [join $lines "\n"]
  close $out
}
