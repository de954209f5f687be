source flow/common.tcl
set view_dir $::env(VIEW_DIR)

# Reads the level's final database and, for a corner, its libraries and parasitics.
proc open_view {{view ""}} {
  global level view_dir
  read_db $::env(VIEW_ODB)
  set name [[ord::get_db_block] getName]
  if {$name ne $level} {
    error "views: $::env(VIEW_ODB) holds $name, not $level"
  }
  if {$view ne ""} {
    read_timing [dict get {slow SS typical TT fast FF} $view]
    read_spef $view_dir/${level}_$view.spef
  }
}
