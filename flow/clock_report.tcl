# CLOCK SINKS
# Each clock is followed from its port through buffers and clock gates to the register and SRAM clock pins.
proc clock_sinks {port} {
  set sinks {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
        lappend sinks $term
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# LATENCY AND SKEW
# Late arrivals are the slow corner's with the late derate, early ones the fast corner's with the early derate.
set clock_report [open $out/clocks.rpt w]
foreach port {clk ring_clk} {
  set sinks [clock_sinks $port]
  foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals {}
    foreach term $sinks {
      set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      lappend arrivals [get_property [get_pins $name] $property]
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    set line [format "%s %s: %d sinks, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $port $edge \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts "clocks: $line"
    puts $clock_report $line
  }
}
close $clock_report
