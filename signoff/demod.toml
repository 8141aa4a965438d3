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
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/demod/1_synth.v"

# coverage exclusions
[[coverage.exclude]]
module = "const_rom"
text = ["default: ;"]
reason = "every label case lists all values of the label bits it decodes, so its empty default arm is never taken"

[[coverage.exclude]]
module = "cfg_port"
text = ["default: begin"]
reason = "the state register is only ever loaded with IDLE, ISSUE or ANSWER, so state code 3 never occurs"
