source flow/config.tcl
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set views $::env(BUILD_DIR)/views
set out $::env(CHECK_DIR)
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/final/final.odb
read_liberty $cell_lib($corner)
foreach lib $macro_lib($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $views/${design}_$corner.spef

# PORT BUDGETS
source tests/views/budgets.tcl
write_budgets $out/block_$corner.rpt

# CLOCK INSERTION
# Early and late arrival at the register that the port delays count from, less the arrival at the clock net's
# first load, which leaves out the specification's driver on the clock pin. The edge time at that load is written
# too, because the views' own figures start from an ideal edge.
set handle [open $out/block_$corner.rpt a]
foreach {clock reference} [list clk $core_clock ring_clk $ring_clock] {
  set register [get_pins [lindex $reference end]]
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set first [lindex [lsort -real -index 1 [lmap load $loads {list $load [get_property $load arrival_max_rise]}]] 0 0]
  set early [expr {[get_property $register arrival_min_rise] - [get_property $first arrival_min_rise]}]
  set late [expr {[get_property $register arrival_max_rise] - [get_property $first arrival_max_rise]}]
  puts $handle [format "insertion %s %.4f %.4f %.4f" $clock $early $late [get_property $first slew_max_rise]]
}
close $handle
