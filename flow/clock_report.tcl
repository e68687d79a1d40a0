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
# Registers, the SRAM clock pins and the registers on port paths are reported apart: the SRAMs hang on leaves
# of the ungated tree, ahead of the registers behind clock gates, as intended skew for their read paths.
proc arrival_line {label arrivals} {
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  return [list $mean [format "%s: %d pins, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $label \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]]
}

set port_registers {}
foreach {direction ports end} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
  foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path $end]
    foreach cell [get_cells -quiet -of_objects $pin] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}

set clock_report [open $out/clocks.rpt w]
foreach port {clk ring_clk} {
  set sinks [clock_sinks $port]
  foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
    set all {}
    set registers {}
    set ports {}
    set srams {}
    foreach term $sinks {
      set inst [$term getInst]
      set arrival [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] $property]
      lappend all $arrival
      if {[[$inst getMaster] isBlock]} {
        lappend srams [list "[$inst getName]/[[$term getMTerm] getName]" $arrival]
        continue
      }
      lappend registers $arrival
      if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
        lappend ports $arrival
      }
    }
    set lines [list [lindex [arrival_line "$port $edge, all sinks" $all] 1]]
    lassign [arrival_line "$port $edge, registers" $registers] register_mean line
    lappend lines $line
    if {[llength $ports]} {
      lappend lines [lindex [arrival_line "$port $edge, port registers" $ports] 1]
    }
    foreach sram [lsort -real -index 1 $srams] {
      lassign $sram name arrival
      lappend lines [format "%s %s, SRAM %s: %.3f ns, %+.3f ns from the register mean" $port $edge $name $arrival \
        [expr {$arrival - $register_mean}]]
    }
    foreach line $lines {
      puts "clocks: $line"
      puts $clock_report $line
    }
  }
}
close $clock_report
