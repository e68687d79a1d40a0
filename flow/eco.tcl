source flow/config.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/eco
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/route/route.odb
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

# Parasitics come from the route stage's own extraction, since extracting in this session would drop the
# router's patches from the wires that are kept.
read_spef $::env(BUILD_DIR)/route/$design.spef

# REPAIR ON EXTRACTED PARASITICS
# Unchanged cells are locked, so that legalization moves only the new and resized ones.
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or resized"

# The wires of every net on a changed cell are taken up and routed again.
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ROUTE
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect

set markers 0
if {[file exists $out/drc.rpt]} {
  set handle [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco: $markers router markers, $antennas nets with antenna violations"
if {$markers || $antennas} {
  write_db $out/eco_failed.odb
  error "the ECO route left $markers markers and $antennas antenna violations"
}
write_db $out/eco.odb

# ROUTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
set report_dir $out
source flow/timing_report.tcl
source flow/clock_report.tcl
