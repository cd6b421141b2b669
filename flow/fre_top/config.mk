PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
TILE_DIR := $(PROJECT_DIR)/build/fre_tile

export DESIGN_NAME = fre_top
export DESIGN_NICKNAME = fre_top
export PLATFORM = asap7

# The tile comes from its Liberty view alone. With its RTL read as well, the slang frontend
# gives the black box the tile's genvars as parameters, and elaboration stops.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/fre_pkg.sv \
                       $(filter-out %/fre_pkg.sv %/fre_tile.sv $(wildcard $(PROJECT_DIR)/rtl/fre_tile_*.sv), \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/fre_*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/fre_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# the hardened tile, by its abstract and slow-corner view
export SYNTH_BLACKBOXES = fre_tile
export ADDITIONAL_LEFS = $(TILE_DIR)/fre_tile.lef
export ADDITIONAL_LIBS = $(TILE_DIR)/fre_tile_slow.lib

# synthesis
# Units keep their hierarchy, so that cells can be counted and placed by unit.
export CORNER = WC
export ASAP7_USE_VT = RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
