# Kit views for a layout session

# Views of the flow's platform, which sign-off reads as well
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_lef $kit_platform/lef
set kit_lib $kit_platform/lib

# Liberty suffix of each corner, cells and SRAMs
set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_srams {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Read LEF and Liberty for the given corners and macro kinds
# Extra views (a hardened block's LEF and Liberty) come as lists of files.
proc read_libraries {corners macros {extra_lefs {}} {extra_libs {}}} {
  read_lef $::kit_lef/sg13g2_tech.lef
  read_lef $::kit_lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::kit_lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    read_liberty {*}$option $::kit_lib/[dict get $::corner_cells $corner].lib
    foreach macro $macros {
      read_liberty {*}$option $::kit_lib/${macro}_[dict get $::corner_srams $corner].lib
    }
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] {
        read_liberty {*}$option $lib
      }
    }
  }
}

# Set the kit's wire values
proc set_kit_rc {} {
  source $::kit_platform/setRC.tcl
}

# Make tracks on the cells' grid
# The platform's own tracks miss the cell pins, so every routing layer gets
# 0.48 um across and 0.42 um along the rows.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
