source flow/config.tcl
set_thread_count $threads

# SRAM PATHS AT THE SLOW CORNER
# For each SRAM, the worst setup slack of the paths that start at its outputs (the read path into its output
# registers) and of those that end at its inputs, on the final database with the slow SPEF of make views. The
# specification's Clock tree section bounds the read paths at 0.5 ns, since the SRAM clock pins are kept early.
set out $::env(BUILD_DIR)/sram_paths
file mkdir $out
read_db $::env(BUILD_DIR)/final/final.odb
set block [ord::get_db_block]
read_liberty $cell_lib(slow)
foreach lib $macro_lib(slow) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BUILD_DIR)/views/${design}_slow.spef] 1]
read_spef $::env(BUILD_DIR)/views/${design}_slow.spef
sta::set_path_divider /

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path for $args"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set report [open $out/sram_paths.rpt w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [get_cells $name]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  lassign [worst -from $outputs] read_slack read_from read_to
  lassign [worst -to $inputs] write_slack write_from write_to
  set line [format "%s: read paths %.3f ns (%s to %s), paths in %.3f ns (%s to %s)" $name $read_slack $read_from \
    $read_to $write_slack $write_from $write_to]
  puts "sram paths: $line"
  puts $report $line
  incr count
}
close $report
if {$count != 7} {
  error "sram paths: $count SRAMs found, 7 expected"
}
