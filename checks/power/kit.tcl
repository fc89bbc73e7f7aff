# ==============================================================================
# kit.tcl  Kit views and layout reading for the figure scripts
# ==============================================================================

set platform_dir  $::env(PLATFORM_DIR)
set design_name   jerash_spf
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set vt_tags       {R L SL}
set corner_tags   {SS slow TT typical FF fast}
set cell_groups   {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# ---------------------------------------------------------------- physical views
proc read_kit_lefs {} {
  global platform_dir vt_tags macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# ---------------------------------------------------------------- timing views
# One STA corner per tag (SS, TT, FF). The macros have a typical view only,
# which every corner takes.
proc read_kit_corners {tags} {
  global platform_dir vt_tags cell_groups macro_masters corner_tags
  define_corners {*}$tags
  foreach tag $tags {
    foreach vt $vt_tags {
      dict for {group date} $cell_groups {
        set base $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib
        if {[file exists $base.gz]} {
          read_liberty -corner $tag $base.gz
        } elseif {[file exists $base]} {
          read_liberty -corner $tag $base
        } else {
          error "kit: no Liberty view $base"
        }
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $tag $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# ---------------------------------------------------------------- layout
# A DEF carries placement; a Verilog netlist is linked without it.
proc read_layout {file_name} {
  global design_name
  if {![file exists $file_name]} {
    error "kit: no file $file_name"
  }
  switch -glob -- $file_name {
    *.def   { read_def $file_name }
    *.v     { read_verilog $file_name; link_design $design_name }
    default { error "kit: $file_name is neither a DEF nor a Verilog netlist" }
  }
  if {[llength [[ord::get_db_block] getInsts]] == 0} {
    error "kit: $file_name holds no instance"
  }
}

# ---------------------------------------------------------------- results
# figure NAME VALUE: one line on the terminal and in the result file
proc figure {channel name value} {
  puts $channel [format "%-28s %s" $name $value]
  puts [format "%-28s %s" $name $value]
}

# layout file with its modification time, since the layout is rebuilt often
proc layout_figure {channel file_name} {
  figure $channel layout $file_name
  figure $channel layout_time [clock format [file mtime $file_name] -format %Y-%m-%dT%H:%M:%S]
}
