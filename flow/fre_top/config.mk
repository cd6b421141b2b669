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
export CORNER = WC
export ASAP7_USE_VT = RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# Units keep their hierarchy, so that cells can be counted and placed by unit, and so do the
# synchronisers, whose first flops the scan stitch finds by name. Modules are named as the
# slang frontend elaborates them, one per instance. The backslash keeps Tcl from reading the
# '$' as a variable where the flow writes its settings out as a script.
export SYNTH_KEEP_MODULES = fre_ahb_registers\$$fre_top.u_registers \
                            fre_control_fanout\$$fre_top.u_control_fanout \
                            fre_initial_estimate\$$fre_top.u_initial_estimate \
                            fre_monitor\$$fre_top.u_monitor \
                            fre_passthrough_stage\$$fre_top.u_passthrough_west \
                            fre_passthrough_stage\$$fre_top.u_passthrough_east \
                            fre_reset_sync\$$fre_top.u_reset_sync \
                            fre_top_output\$$fre_top.u_output \
                            fre_sync\$$fre_top.u_registers.u_acknowledge_sync \
                            fre_sync\$$fre_top.u_registers.u_core_reset_sync \
                            fre_sync\$$fre_top.u_registers.u_result_sync \
                            fre_sync\$$fre_top.u_control_fanout.u_request_sync \
                            fre_sync\$$fre_top.u_control_fanout.u_fabric_reset_sync \
                            fre_sync\$$fre_top.u_monitor.u_acknowledge_sync

# With a threshold of 0 the flow keeps every module. Yosys weighs nothing inside a module that
# is already kept, so with any other threshold all modules below the listed ones are flattened
# into them. The zero rows of the monitor's squares then fold away inside the monitor, where
# they had crossed kept ports into full adders and tie cells, and the clock-gate wrappers go too.
export SYNTH_MINIMUM_KEEP_SIZE = 1000
