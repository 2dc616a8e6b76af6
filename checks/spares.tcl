# Used and unused spare cells of the loaded block in $block

# Sort the spare cells into used and unused. A spare cell is unused while it
# stays as it was sown: no output drives a pin and every input is on a spare
# tie cell. A tie cell is unused while it ties nothing but unused spares.
set spare_pins [dict create]
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend outputs [$iterm getNet]
    } else {
      lappend inputs [$iterm getNet]
    }
  }
  dict set spare_pins [$inst getName] [list $inputs $outputs]
  if {[llength $inputs] == 0} {
    foreach net $outputs {
      if {$net ne "NULL"} {
        dict set tie_nets [$net getName] 1
      }
    }
  }
}
set unused_spares [dict create]
dict for {name pins} $spare_pins {
  lassign $pins inputs outputs
  if {[llength $inputs] == 0} {
    continue
  }
  set used 0
  foreach net $outputs {
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  foreach net $inputs {
    if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
      set used 1
    }
  }
  if {!$used} {
    dict set unused_spares $name 1
  }
}
dict for {name pins} $spare_pins {
  lassign $pins inputs outputs
  if {[llength $inputs] > 0} {
    continue
  }
  set used 0
  foreach net $outputs {
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set used 1
    }
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$load ne $name && ![dict exists $unused_spares $load]} {
        set used 1
      }
    }
  }
  if {!$used} {
    dict set unused_spares $name 1
  }
}
