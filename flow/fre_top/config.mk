PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
TILE_DIR := $(PROJECT_DIR)/build/fre_tile

export DESIGN_NAME = fre_top
export DESIGN_NICKNAME = fre_top
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/fre_pkg.sv \
                       $(PROJECT_DIR)/rtl/fre_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/fre_sync.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/fre_tile*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/fre_top*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/fre_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# the hardened tile, by its abstract and slow-corner view
export SYNTH_BLACKBOXES = fre_tile
export ADDITIONAL_LEFS = $(TILE_DIR)/fre_tile.lef
export ADDITIONAL_LIBS = $(TILE_DIR)/fre_tile_slow.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
