source flow/config.tcl
set_thread_count $threads

# A stage's database timed in one mode, in a session of its own, since the two modes' constraints can't share
# one. Parasitics come from the stage's SPEFs where it wrote them, else from placement.
set stage_dir $::env(BUILD_DIR)/$::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set out $stage_dir/$mode
file mkdir $out

# READ
read_db $stage_dir/$::env(REPORT_DB)
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl

set spefs [lmap corner $corners {file join $stage_dir ${design}_$corner.spef}]
if {[file exists [lindex $spefs 0]]} {
  foreach corner $corners spef $spefs {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# REPORTS
set report_dir $out
source flow/timing_report.tcl
source flow/clock_report.tcl
