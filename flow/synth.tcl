yosys -import
source flow/config.tcl

set out $::env(BUILD_DIR)/synth
file mkdir $out

# READ
read_liberty -lib $cell_lib(slow)
foreach lib $macro_lib(slow) {
  read_liberty -lib $lib
}
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The SRAMs and clock gates are instantiated by the RTL and must survive as they are.
setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_slgcp_1

# GENERIC SYNTHESIS
# Generic synthesis runs per module and flops are named after their register bits there, before flattening.
# After flattening, a register that drives a port would take the name of whichever net alias sorts first.
synth -top $design -booth -run :fine
synth -top $design -run fine:check -noabc
splitnets -driver
yosys rename -wire {t:$_*DFF*}
flatten
opt -full -purge
techmap
opt -fast -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script flow/abc.script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS
tee -o $out/stat.rpt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap lib $macro_lib(slow) {list -liberty $lib}]]
set handle [open $out/stat.rpt]
set stat [read $handle]
close $handle
set cells 0
set flops 0
set buffers 0
set macros 0
foreach line [split $stat \n] {
  if {![regexp {^\s+([0-9]+)\s+\S+\s+((sg13g2|RM_IHPSG13)_\S+)$} $line -> count cell]} {
    continue
  }
  incr cells $count
  if {[string match sg13g2_*df* $cell]} {
    incr flops $count
  } elseif {[string match sg13g2_buf_* $cell]} {
    incr buffers $count
  } elseif {[string match RM_* $cell]} {
    incr macros $count
  }
}
puts "synth: $cells cells, $flops flip-flops, $buffers buffers, $macros SRAMs"

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
