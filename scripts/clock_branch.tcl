proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf net, nearest clock gate and trunk tap above a register
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  set gate -
  set tap -
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      if {$tap eq "-"} {
        set tap [[lindex [$net getBTerms] 0] getName]
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set name [$source getName]
    if {$gate eq "-" && [string match ICG* [[$source getMaster] getName]]} {
      set gate [string map {\\ {}} $name]
      set net [[$source findITerm CLK] getNet]
      continue
    }
    if {$tap eq "-" && [regexp {^clock_tap_(.*)_buffer$} $name -> tap_name]} {
      set tap $tap_name
    }
    set net [[$source findITerm A] getNet]
  }
  return [list $leaf $gate $tap]
}
