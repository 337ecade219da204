# Scan membership and clock domains, shared by the scan and placement stages and the scan check

# The clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Synchronizer wrappers, as recorded at synthesis, and the flops that stay off the chains
proc read_sync_scopes {path} {
  set scopes {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} { lappend scopes [string trim $line] }
  }
  close $file
  return $scopes
}

proc off_chain {name scopes patterns} {
  set plain [string map {\\ {}} $name]
  foreach scope $scopes {
    if {[string first "$scope." $plain] == 0} { return 1 }
  }
  foreach pattern $patterns {
    if {[string match $pattern $plain]} { return 1 }
  }
  return 0
}
