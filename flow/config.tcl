# PLATFORM
set design susak_cls
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set threads $::env(NUM_THREADS)

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set corners {slow fast}

# The platform's list. It keeps the gating cells out of mapping, while the RTL's own clock_gate instances stay.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# MACROS
set bank_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set wide_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C     ;# the SRAMs have no -40 C view
set macro_corner(typical) typ_1p20V_25C

# SRAM views come from the PDK's SRAM library. The platform folder lacks the 256x32 bank, and its 256x64
# Liberty gives max_capacitance in the wrong unit, which stops repair_design.
set macro_lefs {}
set macro_gds {}
foreach macro [list $bank_macro $wide_macro] {
  lappend macro_lefs $sram_dir/lef/$macro.lef
  lappend macro_gds $sram_dir/gds/$macro.gds
  foreach corner [concat $corners typical] {
    lappend macro_lib($corner) $sram_dir/lib/${macro}_$macro_corner($corner).lib
  }
}

# SYNTHESIS
set clock_period_ps 7270
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
# The outline was frozen with the RTL. Its derivation from a starting utilization of 56% at 1.2:1 is in the
# specification, section Floorplan. Margins of whole sites and rows keep the core on the placement grid.
set core_utilization 0.56
set core_aspect 1.2
set die_width 1546.56
set die_height 1296.54
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo 40.0
set west_strip 120.0                       ;# link ports and intake, west of the hit banks
set bank_channel 120.0                     ;# between the facing hit banks of a pair
set mac_channel 675.0                      ;# weight SRAM 0 sits on the south halo, so nothing lies beyond it
set reorder_channel 200.0                  ;# result packer and fragment builder
set mouth_depth 40.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_width 0.2
set pin_depth 1.0

# Macro instances by role, in floorplan order.
set bank_pattern {u_bank_mux.g_bank?%d?.u_sram.u_macro}
set weight_pattern {u_mac_sequencer.g_sram?%d?.u_sram.u_macro}
set reorder_pattern {u_reorder_buffer.u_sram.u_macro}

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set macro_strap_offset 10.0
set supply_top_layer TopMetal1

# PLACEMENT
set route_layer_min Metal2
set route_layer_max Metal5
set place_density 0.68

# Registers whose endpoints every run reports: the registered stall, and the lane weight and operand registers.
set stall_pattern {u_stall.stall*}
set broadcast_pattern {u_mac_sequencer.g_lane*.u_lane.weight* u_mac_sequencer.g_lane*.u_lane.operand*}

# SCAN
set scan_chains(clk) {0 1 2 3 4 5 6 7}
set scan_chains(ring_clk) {8}
set scan_buffer sg13g2_buf_4
# First stages of the synchronizers. Each chain runs from a first stage straight into its second stage.
set sync_first_stages {*_sync.stage1* *_reset.stages?0?*}

# CLOCK TREE
# The tree builder puts its root buffer at every branch and delay buffer. At sg13g2_buf_16, with a buffer every
# 100 um of wire, the tree drew two thirds of release 1.0's power (run power-1). The tree now starts from the
# smallest size with no wire buffers, and a buffer whose clock pins see a slow edge is sized up once it is built.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_buffer sg13g2_buf_4
set cts_cluster_size 8                     ;# the kit's fanout limit holds on clocks too
set cts_cluster_diameter 60
set cts_slew_limit 0.16                    ;# slow corner on estimated wires, about 110 ps at the typical corner
set sram_clock_pins {A_CLK A_BIST_CLK}
set hold_margin 0.03

# ROUTING
# Global-route capacity held back on every layer. Settings that held back more of Metal2 and Metal3 left
# overflow where the nets between the MAC channel and the reorder channel pass weight SRAM 1.
set route_adjustment 0.3
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 40

# REPAIR AFTER THE TREE
# Estimated capacitance read 20 to 25% below sign-off's slow-corner extraction on nets that route as estimated
# (route-2), and repair_design left nets of 1.4 mm unbuffered. From global routing on, repair works to limits
# 30% tighter and buffers nets longer than 600 um.
set repair_margin 30
set repair_wire_length 600
set eco_modes {func func func shift}
set eco_setup_margin 0.05
set eco_hold_margin 0.08
set hold_fix_margin 0.03
set hold_fix_rounds 2
set hold_fix_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set hold_fix_setup_reserve {0.6 1.2}       ;# slow corner, about twice each cell's delay
set sram_input_slew 0.40                   ;# slow corner, two thirds of the SRAM's own limit
set sram_output_reach 150.0
set sram_pin_buffer sg13g2_buf_8
set sram_read_buffer sg13g2_buf_4
set sram_pin_buffers 0
set sram_pin_buffer_cell sg13g2_buf_2      ;# the driver in an SRAM input's slot, unless a tie cell (flow/macro_diodes.tcl)

# EXTRACTION
# The rules are nominal. Sign-off's slow and fast corners lie about 11% above and below them (the sign-off
# command's timing notes); the flow takes 12% for a little margin.
set rcx_rules $platform_dir/rcx_patterns.rules
set rc_scale(slow) 1.12
set rc_scale(typical) 1.0
set rc_scale(fast) 0.88

# One SPEF for each corner, each from an extraction of its own. Extraction changes the database, which is
# written before this is called. adjust_rc scales by its factor over the one it was last given in the session,
# so the factor goes back to 1 after each corner, or the fast SPEF would get 0.88 / 1.12 of the extraction.
proc write_corner_spefs {dir names} {
  foreach corner $names {
    extract_parasitics -ext_model_file $::rcx_rules
    adjust_rc -cc_factor $::rc_scale($corner) -gndc_factor $::rc_scale($corner)
    write_spef $dir/${::design}_$corner.spef
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  }
}

# A top level's wire into an input pin is etched with the gate behind the pin, and only the top knows its length.
# Each input whose net reaches a gate and no diode gets one beside that gate, and the abstract gives the top both
# areas. The route stage adds them before routing, and the fix stage again for any net that a repair stage split
# off the diode (ring_load and ring_rst_n in release 1.0). The reserved hit bits drive nothing and need none.
proc add_input_diodes {block} {
  set master [[$block getDataBase] findMaster $::antenna_cell]
  set added 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set load ""
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $master} {
        incr diodes
      } elseif {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$load eq "" || $diodes} {
      continue
    }
    # Brackets are kept out of the name, since a SPEF reader takes them for a bus.
    set name [string map {[ _ ] {}} [$term getName]]_diode
    while {[$block findInst $name] ne "NULL"} {
      append name _pin
    }
    set diode [odb::dbInst_create $block $master $name]
    lassign [$load getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  return $added
}
