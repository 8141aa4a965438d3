include = "signoff/demod.limits.toml"
design = "design.json"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/demod_func.sdc", "flow/constraints/demod_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/demod_func.sdc", "flow/constraints/demod_scan.sdc"]

# SRAMs: u_rx_ram, u_own_ram0 and u_own_ram1; u_hist_ram; u_llr_ram0 and u_llr_ram1
# The platform's copies of the 256x48 and 256x64 Liberty give A_DOUT a
# max_capacitance of 6.4e-14 pF, so every view comes from the PDK.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# DRC decks
# At over 10,000 cells a release leaves the kit's extra rules out. On run 10
# (3.47 mm2 of die) one extra-rule deck had not finished after 180 minutes
# and stopped the full run's drc as an error, so the extra rules are left
# out here too, as at a release; sign-off prints that on every run.
[decks]
extra_rules = false

# The build folder is a variable, so that a trial build can be judged with
# -D build=FOLDER.
[vars]
build = "build/demod"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after synthesis and are stitched into chains by placement"

# coverage exclusions
[[coverage.exclude]]
module = "const_rom"
text = ["default: ;"]
reason = "every label case lists all values of the label bits it decodes, so its empty default arm is never taken"

[[coverage.exclude]]
module = "cfg_port"
text = ["default: begin"]
reason = "the state register is only ever loaded with IDLE, ISSUE or ANSWER, so state code 3 never occurs"

# clock-domain crossings: the register handshake and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xfer_request", "u_cfg_regs.xfer_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xfer_write", "u_cfg_port.xfer_address", "u_cfg_port.xfer_write_data", "u_cfg_regs.xfer_read_data"]
reason = "direction, address and data are held by the handshake while the request or acknowledge crosses, and are taken only once the synchronized level has arrived"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "outside reset pin, asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
reason = "outside reset pin, asserted asynchronously and released through a two-stage synchronizer in each clock domain"
