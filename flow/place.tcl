source flow/config.tcl
source flow/macro_diodes.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/place
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/pdn/pdn.odb
set block [ord::get_db_block]

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

# Every warning from the constraints, such as a name that matches nothing, stops the flow.
utl::teeStringBegin
read_sdc constraints/func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log message]} {
  error "constraints: $message"
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use

# Scan data pins float until the chains are stitched after placement, so they are the only endpoints that may
# be unconstrained here.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unstitched 0
foreach line [split $setup_log \n] {
  if {[regexp {^\s+\S+/SCD$} $line]} {
    incr unstitched
  } elseif {[regexp {^\s+\S} $line]} {
    error "check_setup: $line"
  } elseif {[regexp {^Warning: There are [0-9]+ (.*)\.$} $line -> kind] && $kind ne "unconstrained endpoints"} {
    error "check_setup: $line"
  }
}
puts "check_setup: clean apart from $unstitched unstitched scan data pins"

# PORT BUFFERS
# buffer_ports skips inputs held by case analysis, so the scan enable and mode get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_input
}

# SRAM PIN SLOTS
puts "place: [add_macro_pin_cells $block] SRAM pin buffers"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -max_passes 2
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are unconnected"
}

# TIMING REPORT
proc worst_slack_between {corner args} {
  set ends [find_timing_paths {*}$args -path_delay max -corner $corner -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "no timed path for $args"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set stall_pins [get_pins -of_objects [get_cells $stall_pattern] -filter "direction == output"]
set broadcast_pins [get_pins -of_objects [get_cells $broadcast_pattern] -filter "direction == input"]
set report [open $out/timing.rpt w]
foreach corner $corners {
  set line [format "%s: worst slack %.3f ns, TNS %.3f ns, stall %.3f ns, broadcast %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [worst_slack_between $corner -from $stall_pins] [worst_slack_between $corner -to $broadcast_pins]]
  puts "timing: $line"
  puts $report $line
}
close $report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 40 -format end > $out/endpoints.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $out/paths.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -digits 3 > $out/hold.rpt
report_design_area

write_db $out/place.odb

# PICTURE
save_image -resolution 1.5 -display_option {Rows/CoreSite false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $out/place.png
