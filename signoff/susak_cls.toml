include = "signoff/susak_cls.limits.toml"
design = "design.json"
# A flat block of this size takes several times the default time of each tool.
patience = 3

[files]
synth = "build/susak_cls/synth/susak_cls.v"
odb = "build/susak_cls/final/final.odb"
gds = "build/susak_cls/final/susak_cls.gds"

# The platform's copy of the 256x64 view gives max_capacitance in the wrong unit, so both SRAMs take the PDK's
# own views, as the flow does. Their fast view is at -55 C, the coldest there is.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties the outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hit0_data[27]", "hit0_data[28]", "hit0_data[29]", "hit0_data[30]", "hit0_data[31]", "hit1_data[27]", "hit1_data[28]", "hit1_data[29]", "hit1_data[30]", "hit1_data[31]", "hit2_data[27]", "hit2_data[28]", "hit2_data[29]", "hit2_data[30]", "hit2_data[31]", "hit3_data[27]", "hit3_data[28]", "hit3_data[29]", "hit3_data[30]", "hit3_data[31]"]
reason = "bits 31 to 27 of the hit word are reserved and ignored"

# CROSSINGS
# Listed first, so that it takes this crossing ahead of the qualified command word.
[[crossing]]
scheme = "other"
from = ["u_config_ring.*"]
to = ["scan_out[8]"]
reason = "scan_out[8] ends the ring_clk chain and is read only while that chain shifts; in functional use the tester ignores it"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.cmd_req*"]
reason = "the ring request enters the core through u_config_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.cmd_ack*"]
reason = "the core acknowledge enters the ring domain through u_config_ring.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.cmd_word*"]
reason = "held from the request until the acknowledge falls, and captured only once the request has passed u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.cmd_read_data*", "u_config_regs.cmd_refused*"]
reason = "held from the acknowledge until the request falls, and captured only once the acknowledge has passed u_ack_sync"

[[crossing]]
modes = ["shift"]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives both resets directly while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the core reset is sampled by the two-stage synchronizer u_core_reset and asserted synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_core_reset*"]
reason = "the ring reset reaches the core side of the handshake through the two-stage synchronizer u_ring_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "the ring domain is cleared asynchronously and released through u_ring_reset"

# HAND-OFF VIEWS
# The committed abstract, timing models, clock insertion delays and pin order must equal those that make views
# builds from this layout.
[[rebuilt]]
committed = "views/susak_cls.lef"
built = "build/susak_cls/views/susak_cls.lef"

[[rebuilt]]
committed = "views/susak_cls_*.lib"
built = "build/susak_cls/views/susak_cls_*.lib"

[[rebuilt]]
committed = "views/susak_cls_*.insertion"
built = "build/susak_cls/views/susak_cls_*.insertion"

[[rebuilt]]
committed = "views/susak_cls.pins"
built = "build/susak_cls/views/susak_cls.pins"

# POWER
# The bench workload at the typical corner. Four instances sit on each die.
[[goal]]
figure = "power_mw"
max = 13.0
