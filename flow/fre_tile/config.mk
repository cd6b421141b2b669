PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = fre_tile
export DESIGN_NICKNAME = fre_tile
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/fre_pkg.sv \
                       $(PROJECT_DIR)/rtl/fre_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/fre_tile*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/fre_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
