source flow/config.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/views
file mkdir $out

# One corner is loaded per session. With several, the fast model would take the slow clock-to-output and hide
# hold misses at the top level.
set corner $::env(VIEW_CORNER)

# READ
read_db $::env(BUILD_DIR)/final/final.odb
set block [ord::get_db_block]
read_liberty $cell_lib($corner)
foreach lib $macro_lib($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

write_corner_spefs $out [list $corner]
read_spef $out/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner ne "typical"} {
  exit
}

# LAYOUT AND NETLIST VIEWS
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog $out/$design.v
write_sdc -no_timestamp $out/$design.sdc

# PIN ORDER
# One line a pin, edge by edge, in order along the edge: edge, layer, centre in um, name.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] == [$die xMin]} {
        lappend pins [list 0 west $y $layer $x $y [$term getName]]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list 2 east $y $layer $x $y [$term getName]]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend pins [list 3 south $x $layer $x $y [$term getName]]
      } else {
        lappend pins [list 1 north $x $layer $x $y [$term getName]]
      }
    }
  }
}
set handle [open $out/$design.pins w]
# lsort is stable, so sorting by edge after position keeps each edge in order.
foreach pin [lsort -integer -index 0 [lsort -real -index 2 $pins]] {
  lassign $pin rank edge position layer x y name
  puts $handle [format "%s %s %.3f %.3f %s" $edge $layer $x $y $name]
}
close $handle
