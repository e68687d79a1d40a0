source flow/config.tcl
source flow/macro_diodes.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/route
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/cts/cts.odb
set block [ord::get_db_block]

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The scan enable stays free, as in the tree stage, so the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use

# INPUT DIODES
puts "route: [add_input_diodes $block] input diodes"
puts "route: [add_macro_diodes $block] SRAM edge diodes"
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose

# GLOBAL ROUTE REPAIR
# The nets from the requantizer and the BIST read mux to the reorder channel pass around the west end of weight
# SRAM 1, and only their routed length shows how far.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin -max_wire_length $repair_wire_length
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
puts "route: [add_macro_diodes $block] SRAM edge diodes after the repairs"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# ANTENNAS
# The margin allows for detailed routes that run longer than their global ones.
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $out/antenna_global.rpt

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
set report_dir $out/global
source flow/timing_report.tcl

# FILL
# Plain fill only, because decap cells break the Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# A route that still has markers after the last iteration is not converging, and is stopped there.
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -save_guide_updates -verbose 1

write_db $out/detailed.odb

# Each antenna repair takes another detailed route. The fill comes out first to make room for the diodes. Up to four
# rounds, as in the ECO stages: with the SRAM edge diodes, three rounds left 33, 3 and then 1 net.
for {set round 0} {[check_antennas -report_file $out/antenna.rpt] && $round < 4} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
global_connect

set markers 0
if {[file exists $out/drc.rpt]} {
  set handle [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "route: $markers router markers, $antennas nets with antenna violations"

# The database is written before extraction, which drops the router's patches.
if {$markers || $antennas} {
  write_db $out/route_failed.odb
  error "detailed route left $markers markers and $antennas antenna violations"
}
write_db $out/route.odb

# ROUTED TIMING
write_corner_spefs $out $corners
foreach corner $corners {
  read_spef -corner $corner $out/${design}_$corner.spef
}
# Nets whose pins the extracted wiring does not reach.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set report_dir $out/detailed
source flow/timing_report.tcl
source flow/clock_report.tcl
report_design_area
