# LIBRARIES
foreach lib $slow_libs {
  read_liberty $lib
}

# Finds the one macro of a wrapper array, such as u_hist_ram[2], whatever the hierarchy above it.
proc macro {group index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$group\[$index\]" $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $group\[$index\], found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
