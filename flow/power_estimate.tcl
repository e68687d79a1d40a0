source flow/config.tcl
set_thread_count $threads

set database $::env(POWER_DB)
set parasitics $::env(POWER_PARASITICS)        ;# a SPEF file, or placement
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
file mkdir $out

# READ
# The typical corner, as in the sign-off power check.
read_liberty $cell_lib(typical)
foreach lib $macro_lib(typical) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# PARASITICS
# Clocks are defined only while the wires are estimated, so that clock nets get the clock layers. The estimate
# stays once they are gone, and power is then computed without clocks, as sign-off does.
if {$parasitics ne "placement"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
} else {
  create_clock -name clk -period [expr {$clock_period_ps / 1000.0}] [get_ports clk]
  create_clock -name ring_clk -period 25.0 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
  estimate_parasitics -placement
  delete_clock [all_clocks]
}

# PORTS AND ACTIVITY
# The specification's port driver and load. The activity is the bench workload's, pin by pin, from a sign-off run.
set_driving_cell -lib_cell $abc_driver [all_inputs]
set_load 0.020 [all_outputs]
namespace eval ::so {}
source $activity

# A buffer or delay cell that the activity run's netlist did not hold takes the activity of its net's driver,
# which is exact for a buffer. Chains of them take a round a cell.
proc origin {pin} {
  return [lindex [get_property $pin activity] 2]
}
set copied 0
for {set round 0} {$round < 40} {incr round} {
  set changed 0
  foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_dlygate*"] {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[origin $input] ne "user"} {
      set net [get_nets -quiet -of_objects $input]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net]
      }
      if {$driver eq "" || [origin $driver] ne "user"} {
        continue
      }
      sta::set_power_pin_activity $input {*}[lrange [get_property $driver activity] 0 1]
      incr changed
    }
    if {[origin $output] ne "user"} {
      sta::set_power_pin_activity $output {*}[lrange [get_property $input activity] 0 1]
      incr changed
    }
  }
  incr copied $changed
  if {!$changed} {
    break
  }
}

# Pins still without a count would take the tool's default activity, so they are listed.
set unannotated 0
set listing [open $out/unannotated.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [origin $pin] eq "user"} {
    continue
  }
  puts $listing [get_full_name $pin]
  incr unannotated
}
close $listing

# CLOCK NETWORK
# Buffers and clock gates reached from each clock port.
set clock_cells {}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {![$term isInputSignal] || ![regexp {^sg13g2_(buf|slgcp)_} $master]} {
      continue
    }
    if {[string match sg13g2_slgcp_* $master] && [[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set clock_cells [string map {\\ {}} [[$term getInst] getName]] 1
    lappend nets [[[$term getInst] findITerm [expr {[string match *slgcp* $master] ? "GCLK" : "X"}]] getNet]
  }
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] 1
}

# GROUPS
set groups {}
set table [open $out/instances.tsv w]
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {[dict exists $clock_cells $name]} {
    set group [expr {[string match *slgcp* $cell] ? "clock gates" : "clock tree buffers"}]
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set group SRAMs
  } elseif {[dict exists $registers $name]} {
    set group registers
  } elseif {[string match sg13g2_dlygate* $cell]} {
    set group "delay cells"
  } else {
    set group "other logic"
  }
  puts $table [join [list $name $cell $group {*}$power] \t]
  set sums [expr {[dict exists $groups $group] ? [dict get $groups $group] : {0 0 0 0 0}}]
  dict set groups $group [lmap sum $sums value [list 1 {*}$power] {expr {$sum + $value}}]
}
close $table

# CLOCK PIN SLEW
# Sign-off's limit is 150 ps at the typical corner, the corner read here.
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -index 0 $slews]

set report [open $out/power.rpt w]
puts $report [format "%-20s %8s %10s %10s %10s %10s" group cells "internal" switching leakage "total mW"]
set totals {0 0 0 0}
foreach group {"clock tree buffers" "clock gates" registers SRAMs "delay cells" "other logic"} {
  if {![dict exists $groups $group]} {
    continue
  }
  lassign [dict get $groups $group] count internal switching leakage total
  puts $report [format "%-20s %8d %10.3f %10.3f %10.3f %10.3f" $group $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set totals [lmap sum $totals value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
}
lassign $totals internal switching leakage total
puts $report [format "%-20s %8s %10.3f %10.3f %10.3f %10.3f" total "" [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts $report "activity: $copied buffer pins from their net's driver, $unannotated pins without a count"
lassign [lindex $slews end] worst pin
set count_over [expr {[llength $slews] - [lsearch -real -index 0 -sorted -increasing -bisect $slews 0.150] - 1}]
puts $report [format "register clock pin slew: worst %.1f ps at %s, %d of %d pins over 150 ps" \
  [expr {$worst * 1e3}] $pin $count_over [llength $slews]]

# CLOCK INVENTORY
# The clock network's cells by master, its nets with their wire and pin capacitance at this corner, the
# delay cells and the block's cell area, for the records' before-and-after tables.
set masters {}
set clock_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $clock_cells [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  dict incr masters [[$inst getMaster] getName]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      dict set clock_nets [[$term getNet] getName] 1
    }
  }
}
foreach port {clk ring_clk} {
  dict set clock_nets [[[$block findBTerm $port] getNet] getName] 1
}
set wire_cap 0.0
set pin_cap 0.0
set scene [sta::cmd_scene]
foreach name [dict keys $clock_nets] {
  set net [get_nets $name]
  set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
  set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max]}]
}
puts $report "clock cells: [join [lmap master [lsort [dict keys $masters]] {format "%s %d" $master [dict get $masters $master]}] {, }]"
puts $report [format "clock nets: %d, wire %.2f pF, pins %.2f pF" [dict size $clock_nets] \
  [expr {$wire_cap * 1e12}] [expr {$pin_cap * 1e12}]]
set delay_cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  if {[string match sg13g2_dlygate* [$master getName]]} {
    incr delay_cells
  }
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts $report [format "delay cells: %d; standard cell area %.0f um2, without fill and decap cells" $delay_cells $area]
close $report
puts [exec cat $out/power.rpt]
