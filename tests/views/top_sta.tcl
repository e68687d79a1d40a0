source flow/config.tcl

set corner $::env(VIEW_CORNER)
set out $::env(CHECK_DIR)

# READ
read_liberty $cell_lib($corner)
read_liberty $::env(VIEWS_DIR)/${design}_$corner.lib
read_verilog tests/cases/views/views_top.v
link_design views_top
read_sdc tests/cases/views/views_top.sdc

# PORT BUDGETS
source tests/views/budgets.tcl
write_budgets $out/sta_$corner.rpt
