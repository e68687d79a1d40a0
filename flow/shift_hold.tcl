source flow/config.tcl
set_thread_count $threads

# The shift mode's own hold repair after the tree, in a session of its own. The tree stage repairs with the scan
# enable free, which covers the paths from flop to flop, but the scan inputs are timed only in this mode.
set out $::env(BUILD_DIR)/cts
file mkdir $out/shift

# READ
read_db $out/func.odb
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use

# HOLD REPAIR
estimate_parasitics -placement
puts [format "shift: hold before repair %.3f ns (slow), %.3f ns (fast)" [sta::worst_slack -corner slow -min] \
  [sta::worst_slack -corner fast -min]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set report_dir $out/shift
source flow/timing_report.tcl
write_db $out/cts.odb
