# Clock gate procedures shared by the clock tree stage and the clock reports

# the register clock pins below a clock gate
proc gated_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [[$iterm getInst] getName]/CLK
      }
    }
  }
  return $pins
}
