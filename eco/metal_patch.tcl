# Procedures of the metal-only netlist patch

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

# Names as the database holds them, brackets escaped
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# An existing net, or a new one on first use
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
    $net setSigType SIGNAL
    lappend ::new_nets [$net getName]
  }
  dict set ::touched_nets [$net getName] $net
  return $net
}

# Move one pin from the net it is on, which must be OLD ("open" for none), to NEW
proc repin {inst pin old new} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "open" : [plain_name [$net getName]]}]
  if {$current ne $old} {
    error "metal: [$inst getName]/$pin is on $current, not $old"
  }
  if {$net ne "NULL"} {
    # A net that loses a pin is routed again, so that no wire is left dangling
    dict set ::touched_nets [$net getName] $net
    dict set ::split_nets [$net getName] $net
    $iterm disconnect
  }
  $iterm connect [patch_net $new]
  incr ::moved_pins
}

# Join pins of a spare cell to the logic: PIN OLD_TIE NEW_NET ...
proc use_spare {name pins} {
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)$} $name -> cluster type]} {
    error "metal: $name is not a spare cell"
  }
  if {[dict exists $::used_spares $name]} {
    error "metal: $name is used twice"
  }
  set inst [find_inst $name]
  foreach {pin old new} $pins {
    if {$old ni [list open spare_${cluster}_low spare_${cluster}_high]} {
      error "metal: $name/$pin leaves $old, which is not its own cluster's tie or open"
    }
    repin $inst $pin $old $new
  }
  dict set ::used_spares $name [list $cluster $type]
}

# Move a pin of an existing cell to another net
proc move_pin {name pin old new} {
  if {[string match spare_* $name]} {
    error "metal: move_pin on the spare $name, use use_spare"
  }
  repin [find_inst $name] $pin $old $new
}

set used_spares [dict create]
set touched_nets [dict create]
set split_nets [dict create]
set new_nets {}
set moved_pins 0
