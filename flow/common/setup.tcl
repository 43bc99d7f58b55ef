# =============================================================================
# setup.tcl : libraries, corners and stage hand-over for every level
# =============================================================================

set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# The layout tool's own commands and options, behind procs
if {![info exists ::env(LAYOUT_HOOKS)]} {
  error "setup: LAYOUT_HOOKS is not set"
}
source $::env(LAYOUT_HOOKS)

# -----------------------------------------------------------------------------
# Corners and libraries
# -----------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(STD_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty {*}[hook_corner_load slow] $lib
}
foreach lib [concat $::env(STD_LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty {*}[hook_corner_load fast] $lib
}

set_dont_use $::env(LAYOUT_DONT_USE)

# -----------------------------------------------------------------------------
# Stage hand-over
# -----------------------------------------------------------------------------
# Every stage reads the database of the one before, with the functional
# constraints as the layout sees them (test controls left free).
proc read_constraints {} {
  set ::flow_test_controls_free 1
  read_sdc $::env(SDC_FUNC)
  source $::env(RC_SETTINGS)
}

proc load_stage {name} {
  read_db $::results/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# -----------------------------------------------------------------------------
# Scan shift as a second mode
# -----------------------------------------------------------------------------
# One test clock drives every tree in shift, and the ports are timed
# against it, so hold is repaired in both modes at once. The functional
# constraints are read again under a mode name of their own first.
proc add_shift_mode {} {
  set ::flow_test_controls_free 1
  read_sdc -mode func $::env(SDC_FUNC)
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $::env(STD_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
  define_scene shift_fast -mode shift -liberty [concat $::env(STD_LIB_FAST) $::env(MACRO_LIBS_FAST)]
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode func
}

# -----------------------------------------------------------------------------
# Routing grid
# -----------------------------------------------------------------------------
# The kit's own tracks miss the cell pins, so Metal1 to Metal5 take the
# cells' 0.48 um column pitch and 0.42 um row pitch in both directions.
set track_pitch_x 0.48
set track_pitch_y 0.42

proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}
