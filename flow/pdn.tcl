source flow/config.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/pdn
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/floorplan/floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and straps on TopMetal1, which also carry the block pins. TopMetal2 is left to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_top_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_top_layer]

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5 straps cross them and reach the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $bank_macro $wide_macro] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_top_layer]

pdngen

# CHECKS
# Cells are not placed yet, so only the macros and the grid itself are held to connectivity here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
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

write_db $out/pdn.odb
