`verilator_config
// kit SRAM models
lint_off -file "*/sg13g2_sram/verilog/*"
// the test window is 64 bits wide, the SRAMs of align 32
lint_off -rule UNUSEDSIGNAL -file "*rtl/align.sv" -match "*mem_write_data*"
