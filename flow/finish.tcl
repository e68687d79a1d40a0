source flow/config.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/final
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/eco/eco.odb
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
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

# DATABASE AND DEF
write_db $out/final.odb
write_def $out/$design.def

# PICTURE
save_image -resolution 4 -display_option {Rows/CoreSite false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $out/$design.png
