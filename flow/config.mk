# ORFS configuration of demod, used for synthesis and the GDS merge

export DESIGN_NAME = demod
export DESIGN_NICKNAME = demod
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Sources
ifeq ($(origin VERILOG_FILES),undefined)
  ifeq ($(wildcard $(PROJECT_ROOT)/design.json),)
    $(error design.json is missing, so there is no RTL file list)
  endif
  export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
endif
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/demod_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macro views
# The platform's copies of the 256x48 and 256x64 Liberty give A_DOUT a
# max_capacitance of 6.4e-14 pF, which stops repair_design, so every SRAM view
# comes from the PDK.
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Hierarchy is kept so that u_rf and the lanes keep their names for the
# register-file region and its distance check.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407

# The platform bars sg13g2_slgcp_1, but it is the cell that the clock_gate
# wrapper instantiates, so the list is overridden here without it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
