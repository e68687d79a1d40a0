file mkdir $report_dir

# WORST SLACK BY CORNER
proc worst_slack_between {corner delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "no timed path for $args"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set stall_pins [get_pins -of_objects [get_cells $stall_pattern] -filter "direction == output"]
set broadcast_pins [get_pins -of_objects [get_cells $broadcast_pattern] -filter "direction == input"]
set report [open $report_dir/timing.rpt w]
foreach corner $corners {
  set line [format "%s: setup %.3f ns, TNS %.3f ns, hold %.3f ns, stall %.3f ns, broadcast %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [worst_slack_between $corner max -from $stall_pins] \
    [worst_slack_between $corner max -to $broadcast_pins]]
  puts "timing: $line"
  puts $report $line
}
close $report

report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 40 -format end > $report_dir/endpoints.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $report_dir/paths.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# SRAM PINS
# The SRAMs' own slew limit is 0.595 ns at the slow corner, far below the cells'. The worst data input is
# reported at every stage, so that a miss shows before routing.
set sram_slew 0.0
set sram_slew_pin none
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getName] in $sram_clock_pins} {
      continue
    }
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $sram_slew} {
      set sram_slew $slew
      set sram_slew_pin $name
    }
  }
}
set line [format "sram pins: worst input slew %.3f ns at %s" $sram_slew $sram_slew_pin]
puts "timing: $line"
set report [open $report_dir/timing.rpt a]
puts $report $line
close $report
