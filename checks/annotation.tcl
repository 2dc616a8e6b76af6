# Drivers without parasitics

# List the driver pins and ports that the timer reports as unannotated, as
# the timer names them (with their escapes)
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set names {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
      lappend names $name
    }
  }
  return $names
}
