`verilator_config
// kit SRAM models
lint_off -file "*/sg13g2_sram/verilog/*"
// scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/demod.sv" -match "*scan_in*"
// tag bits 30:26 are ignored, the history SRAM is 48 bits of the 64-bit window
lint_off -rule UNUSEDSIGNAL -file "*rtl/slot_seq.sv" -match "*head_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker.sv" -match "*mem_write_data*"
// rounding shifts drop the low bits of these sums
lint_off -rule UNUSEDSIGNAL -file "*rtl/metric_lane.sv" -match "*distance*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/maxlog.sv" -match "*rounded*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/point_multiplier.sv" -match "*sum_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/hyp_gen.sv" -match "*rounded*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker.sv" -match "*scaled_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker.sv" -match "*noise_full*"
// low bits that no rounded result reads are left out of the registers
lint_off -rule UNUSEDSIGNAL -file "*rtl/metric_lane.sv" -match "*squared_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/hyp_gen.sv" -match "*scaled_*"
// the sine table takes the top nine phase bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/hyp_gen.sv" -match "*lookup_phase*"
// o = y - z_k is exact in 12 bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/maxlog.sv" -match "*held*"
