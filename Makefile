SHELL := /usr/bin/env bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

# threads for every tool
NUM_CORES := 8
export NUM_CORES
export OMP_NUM_THREADS := $(NUM_CORES)

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# cells the ORFS platform bars, and DFFHQx4, which has no scan twin
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# libraries loaded for placement and repair, first one for flops and taps
PLACE_VT := RVT LVT SLVT

# ORFS runs one job at a time: its two synthesis targets share a recipe that rewrites mem.json,
# and under make -j the two ran together, so that one read the file while the other wrote it
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(ASAP7_DONT_USE)"

.PHONY: all ci tile-synth tile-place ci-tile tile-check clean-tile model-test early-fre_tile early-fre_top FORCE
all: tile-place

# content stamps
# A stage depends on the checksums of its inputs, which change only when their content does.
stamp = $(patsubst %,build/stamps/%.md5,$(1))

build/stamps/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

build/stamps/%.var: FORCE
	@mkdir -p $(@D)
	@echo '$($*)' | cmp -s - $@ || echo '$($*)' > $@

FORCE:

# fre_tile synthesis
TILE := build/fre_tile
TILE_ORFS := $(TILE)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/fre_tile/base
TILE_RTL := rtl/fre_pkg.sv rtl/fre_clock_gate.sv $(sort $(wildcard rtl/fre_tile*.sv))
ORFS_TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fre_tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_ORFS)

tile-synth: $(TILE)/1_synth.v

$(TILE)/1_synth.v: $(call stamp,$(TILE_RTL) flow/fre_tile/config.mk) \
                   build/stamps/TILE_RTL.var build/stamps/ASAP7_DONT_USE.var
	mkdir -p $(TILE)/logs
	$(ORFS_TILE) clean_synth
	/usr/bin/time -f '%e s, %M kB' -o $(TILE)/logs/1_synth.time $(ORFS_TILE) synth
	cp $(TILE_RESULTS)/1_2_yosys.v $@

# libraries, LEFs and cell lists of the platform, as the ORFS makefile sets them
$(TILE)/platform.tcl: $(call stamp,flow/fre_tile/config.mk) build/stamps/ASAP7_DONT_USE.var \
                      build/stamps/PLACE_VT.var
	$(ORFS_TILE) ASAP7_USE_VT="$(PLACE_VT)" vars
	cp $(TILE_ORFS)/objects/asap7/fre_tile/base/vars.tcl $@

# fre_tile floorplan to placement
# Each stage reads the database before it and writes its own. Its inputs are that database,
# its script, the shared procedures, the level's settings and the functional constraints.
TILE_COMMON := flow/scripts/common.tcl flow/fre_tile/settings.tcl constraints/fre_tile_func.sdc \
               $(TILE)/platform.tcl
tile_stage = $(call stamp,$(1) $(2) $(TILE_COMMON))

# the log takes the target's name, or the second argument where two targets share a stem
define run_stage
	mkdir -p $(TILE)/logs
	LEVEL=fre_tile BUILD_DIR=$(TILE) /usr/bin/time -f '%e s, %M kB' -o $(TILE)/logs/$(or $(2),$(basename $(notdir $@))).time \
	  $(OPENROAD) -log $(TILE)/logs/$(or $(2),$(basename $(notdir $@))).log $(1)
	@echo "$(notdir $@): $$(cat $(TILE)/logs/$(or $(2),$(basename $(notdir $@))).time)"
endef

$(TILE)/2_1_floorplan.odb: $(call tile_stage,$(TILE)/1_synth.v,flow/fre_tile/floorplan.tcl)
	$(call run_stage,flow/fre_tile/floorplan.tcl)

$(TILE)/2_2_scan_swap.odb: $(call tile_stage,$(TILE)/2_1_floorplan.odb,flow/scripts/scan_swap.tcl)
	$(call run_stage,flow/scripts/scan_swap.tcl)

$(TILE)/2_3_pdn.odb: $(call tile_stage,$(TILE)/2_2_scan_swap.odb,flow/fre_tile/pdn.tcl)
	$(call run_stage,flow/fre_tile/pdn.tcl)

$(TILE)/2_4_taps.odb: $(call tile_stage,$(TILE)/2_3_pdn.odb,flow/scripts/taps.tcl)
	$(call run_stage,flow/scripts/taps.tcl)

$(TILE)/2_5_pins.odb: $(call tile_stage,$(TILE)/2_4_taps.odb,flow/fre_tile/pins.tcl)
	$(call run_stage,flow/fre_tile/pins.tcl)

$(TILE)/3_1_global_place.odb: $(call tile_stage,$(TILE)/2_5_pins.odb,flow/scripts/global_place.tcl)
	$(call run_stage,flow/scripts/global_place.tcl)

$(TILE)/3_2_scan_stitch.odb: $(call tile_stage,$(TILE)/3_1_global_place.odb,flow/scripts/scan_stitch.tcl)
	$(call run_stage,flow/scripts/scan_stitch.tcl)

$(TILE)/3_3_repair.odb: $(call tile_stage,$(TILE)/3_2_scan_stitch.odb,flow/scripts/repair.tcl flow/scripts/scan_enable.tcl)
	$(call run_stage,flow/scripts/repair.tcl)

$(TILE)/3_4_place.odb: $(call tile_stage,$(TILE)/3_3_repair.odb,flow/scripts/detail_place.tcl)
	$(call run_stage,flow/scripts/detail_place.tcl)

# reports and checks
$(TILE)/reports/3_4_place_%.rpt: $(call tile_stage,$(TILE)/3_4_place.odb,flow/scripts/report.tcl constraints/fre_tile_shift.sdc)
	mkdir -p $(TILE)/reports $(TILE)/logs
	LEVEL=fre_tile BUILD_DIR=$(TILE) STAGE=3_4_place MODE=$* \
	  $(OPENROAD) -log $(TILE)/logs/3_5_report_$*.log flow/scripts/report.tcl

# picture of the placed tile, cells drawn by kind
$(TILE)/3_4_place.png: $(call tile_stage,$(TILE)/3_4_place.odb,flow/scripts/write_def.tcl flow/scripts/placement_image.py)
	LEVEL=fre_tile BUILD_DIR=$(TILE) STAGE=3_4_place $(OPENROAD) -log $(TILE)/logs/3_6_image.log flow/scripts/write_def.tcl
	$${PYTHON_EXE:-python3} flow/scripts/placement_image.py $(TILE)/3_4_place.def $@ $$(cat $(TILE)/3_4_place.lefs)

tile-place: $(TILE)/reports/3_4_place_func.rpt $(TILE)/reports/3_4_place_shift.rpt $(TILE)/3_4_place.png
	LEVEL=fre_tile PLACED=$(TILE)/3_4_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@cat $(TILE)/logs/*.time | paste -d' ' <(ls $(TILE)/logs/*.time | xargs -n1 basename) -

# the floorplan check on any stage, the placed one by default; make signoff runs it on the final
CHECK_STAGE ?= 3_4_place
tile-check:
	LEVEL=fre_tile PLACED=$(TILE)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

# fre_tile clock tree to GDS
.PHONY: tile-final
$(TILE)/4_1_cts.odb: $(call tile_stage,$(TILE)/3_4_place.odb,flow/scripts/cts.tcl flow/scripts/clock_gates.tcl)
	$(call run_stage,flow/scripts/cts.tcl)

$(TILE)/5_1_grt.odb: $(call tile_stage,$(TILE)/4_1_cts.odb,flow/scripts/global_route.tcl)
	$(call run_stage,flow/scripts/global_route.tcl)

$(TILE)/5_2_route.odb: $(call tile_stage,$(TILE)/5_1_grt.odb,flow/scripts/detail_route.tcl)
	$(call run_stage,flow/scripts/detail_route.tcl)

# parasitics of the routed database for the stages after it, extracted in a session of its own
$(TILE)/5_3_extract.spef: $(call tile_stage,$(TILE)/5_2_route.odb,flow/scripts/extract.tcl)
	$(call run_stage,flow/scripts/extract.tcl)

# hold ECO on the routed database, with its own extraction and reports in both modes
# It is not in the chain to GDS: make tile-eco runs it on its own.
.PHONY: tile-eco
tile-eco: $(TILE)/reports/5_4_eco_func.rpt $(TILE)/reports/5_4_eco_shift.rpt

$(TILE)/5_4_eco.odb: $(call tile_stage,$(TILE)/5_3_extract.spef,flow/scripts/eco.tcl)
	$(call run_stage,flow/scripts/eco.tcl)

$(TILE)/5_4_eco.spef: private export EXTRACT_FROM := 5_4_eco
$(TILE)/5_4_eco.spef: $(call tile_stage,$(TILE)/5_4_eco.odb,flow/scripts/extract.tcl)
	$(call run_stage,flow/scripts/extract.tcl,5_4_eco_extract)

$(TILE)/reports/5_4_eco_%.rpt: $(call tile_stage,$(TILE)/5_4_eco.spef,flow/scripts/final_report.tcl constraints/fre_tile_shift.sdc)
	mkdir -p $(TILE)/reports $(TILE)/logs
	LEVEL=fre_tile BUILD_DIR=$(TILE) MODE=$* REPORT_STAGE=5_4_eco \
	  $(OPENROAD) -log $(TILE)/logs/5_4_eco_report_$*.log flow/scripts/final_report.tcl

# leakage recovery on the routed database, so that the recovered database is the one filled,
# streamed, signed off and handed over
$(TILE)/5_5_vt_recovery.odb: $(call tile_stage,$(TILE)/5_3_extract.spef,flow/scripts/vt_recovery.tcl flow/scripts/vt_swap.tcl)
	$(call run_stage,flow/scripts/vt_recovery.tcl)

$(TILE)/6_1_fill.odb: $(call tile_stage,$(TILE)/5_5_vt_recovery.odb,flow/scripts/fill.tcl)
	$(call run_stage,flow/scripts/fill.tcl)

# The final stage also writes the DEF, the netlist, the extracted parasitics and the list of
# LEF and GDS files that the stream needs.
$(TILE)/6_final.odb: $(call tile_stage,$(TILE)/6_1_fill.odb,flow/scripts/final.tcl)
	$(call run_stage,flow/scripts/final.tcl)

$(TILE)/6_final.def $(TILE)/6_final.spef $(TILE)/6_final.views: $(TILE)/6_final.odb
	test -s $@

$(TILE)/6_final.gds: $(call stamp,$(TILE)/6_final.def $(TILE)/6_final.views flow/scripts/stream_gds.py)
	/usr/bin/time -f '%e s, %M kB' -o $(TILE)/logs/6_2_gds.time \
	  $${PYTHON_EXE:-python3} flow/scripts/stream_gds.py $(TILE)/6_final.def $@ $$(cat $(TILE)/6_final.views) \
	  > $(TILE)/logs/6_2_gds.log
	@echo "$(notdir $@): $$(tail -1 $(TILE)/logs/6_2_gds.log), $$(cat $(TILE)/logs/6_2_gds.time)"

# reports on the extracted parasitics, both corners in one session
$(TILE)/reports/6_final_%.rpt: $(call tile_stage,$(TILE)/6_final.odb,flow/scripts/final_report.tcl constraints/fre_tile_shift.sdc) \
                               $(call stamp,$(TILE)/6_final.spef)
	mkdir -p $(TILE)/reports $(TILE)/logs
	LEVEL=fre_tile BUILD_DIR=$(TILE) MODE=$* \
	  $(OPENROAD) -log $(TILE)/logs/6_3_report_$*.log flow/scripts/final_report.tcl

# picture of the routed tile, signal wires on M2 to M5
$(TILE)/6_final.png: $(call stamp,$(TILE)/6_final.def $(TILE)/6_final.views flow/scripts/route_image.py)
	$${PYTHON_EXE:-python3} flow/scripts/route_image.py $(TILE)/6_final.def $@ $$(cat $(TILE)/6_final.views) \
	  > $(TILE)/logs/6_4_image.log 2>&1

tile-final: $(TILE)/reports/6_final_func.rpt $(TILE)/reports/6_final_shift.rpt $(TILE)/6_final.gds $(TILE)/6_final.png
	@cat $(TILE)/logs/*.time | paste -d' ' <(ls $(TILE)/logs/*.time | xargs -n1 basename) -

# CI runs the flow through global placement and the stitch that follows it. Any object that
# an SDC names and the design lacks stops the stage that reads it.
ci-tile: $(TILE)/3_2_scan_stitch.odb $(call stamp,constraints/fre_tile_shift.sdc)
	for mode in func shift; do \
	  LEVEL=fre_tile BUILD_DIR=$(TILE) STAGE=3_2_scan_stitch MODE=$$mode \
	    $(OPENROAD) -log $(TILE)/logs/ci_$$mode.log flow/scripts/ci_checks.tcl; \
	done
	LEVEL=fre_tile PLACED=$(TILE)/3_2_scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

# every landing: model, benches, mutants, early constraints and the tile flow to placement
SIGNOFF_CORES := 8

model-test:
	python3 model/test_model.py

signoff-ci-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci_$*

early-fre_tile: ci-tile
	signoff run signoff/fre_tile.toml -j $(SIGNOFF_CORES) --early $(TILE)/3_2_scan_stitch.odb --out build/signoff/early_fre_tile

ci: model-test signoff-ci-fre_tile signoff-ci-fre_top ci-tile early-fre_tile ci-top early-fre_top xcheck reset-skew \
    scan-tile monitor-proof monitor-proof-test

clean-tile:
	rm -rf $(TILE) build/stamps/build/fre_tile

# fre_tile views for the top
# Each corner is written in a session of its own, the LEF with the slow one. The top is built
# on the routed tile's views, and CI, which stops short of routing, on the placed tile's.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
TILE_VIEW_STAGE ?= 3_4_place
endif
TILE_VIEW_STAGE ?= 6_final
TILE_VIEWS := $(TILE)/fre_tile.lef $(TILE)/fre_tile_slow.lib $(TILE)/fre_tile_typical.lib $(TILE)/fre_tile_fast.lib

.PHONY: tile-views
tile-views: $(TILE_VIEWS)

$(TILE)/fre_tile_%.lib: $(call tile_stage,$(TILE)/$(TILE_VIEW_STAGE).odb,flow/scripts/abstract.tcl flow/scripts/view_checks.py) \
                        build/stamps/TILE_VIEW_STAGE.var
	mkdir -p $(TILE)/logs
	LEVEL=fre_tile BUILD_DIR=$(TILE) VIEW_CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE) \
	  $(OPENROAD) -log $(TILE)/logs/views_$*.log flow/scripts/abstract.tcl

$(TILE)/fre_tile.lef: $(TILE)/fre_tile_slow.lib
	test -s $@

# fre_top
# The top starts from the tile's views, so every top stage follows the tile's placement.
TOP := build/fre_top
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/fre_top/base
TOP_RTL := rtl/fre_pkg.sv $(filter-out rtl/fre_pkg.sv,$(sort $(wildcard rtl/fre_*.sv)))
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fre_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_ORFS)

.PHONY: top-synth top-place top-check ci-top clean-top

top-synth: $(TOP)/1_synth.v

$(TOP)/1_synth.v: $(call stamp,$(TOP_RTL) flow/fre_top/config.mk $(TILE_VIEWS)) \
                  build/stamps/TOP_RTL.var build/stamps/ASAP7_DONT_USE.var
	mkdir -p $(TOP)/logs
	$(ORFS_TOP) clean_synth
	/usr/bin/time -f '%e s, %M kB' -o $(TOP)/logs/1_synth.time $(ORFS_TOP) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# The platform's corner lists take the tile's view of each corner, so that every stage
# loads the tile with the cells.
$(TOP)/platform.tcl: $(call stamp,flow/fre_top/config.mk $(TILE_VIEWS)) build/stamps/ASAP7_DONT_USE.var \
                     build/stamps/PLACE_VT.var
	$(ORFS_TOP) ASAP7_USE_VT="$(PLACE_VT)" vars
	cp $(TOP_ORFS)/objects/asap7/fre_top/base/vars.tcl $@
	echo 'append env(WC_NLDM_LIB_FILES) " $(CURDIR)/$(TILE)/fre_tile_slow.lib"' >> $@
	echo 'append env(BC_NLDM_LIB_FILES) " $(CURDIR)/$(TILE)/fre_tile_fast.lib"' >> $@

TOP_COMMON := flow/scripts/common.tcl flow/fre_top/settings.tcl constraints/fre_top_func.sdc \
              $(TOP)/platform.tcl
top_stage = $(call stamp,$(1) $(2) $(TOP_COMMON))

# the log takes the target's name, or the second argument where two targets share a stem
define run_top_stage
	mkdir -p $(TOP)/logs
	LEVEL=fre_top BUILD_DIR=$(TOP) /usr/bin/time -f '%e s, %M kB' -o $(TOP)/logs/$(or $(2),$(basename $(notdir $@))).time \
	  $(OPENROAD) -log $(TOP)/logs/$(or $(2),$(basename $(notdir $@))).log $(1)
	@echo "$(notdir $@): $$(cat $(TOP)/logs/$(or $(2),$(basename $(notdir $@))).time)"
endef

$(TOP)/2_1_floorplan.odb: $(call top_stage,$(TOP)/1_synth.v,flow/fre_top/floorplan.tcl flow/scripts/top_fences.tcl)
	$(call run_top_stage,flow/fre_top/floorplan.tcl)

$(TOP)/2_2_scan_swap.odb: $(call top_stage,$(TOP)/2_1_floorplan.odb,flow/scripts/top_scan_swap.tcl)
	$(call run_top_stage,flow/scripts/top_scan_swap.tcl)

$(TOP)/2_3_pdn.odb: $(call top_stage,$(TOP)/2_2_scan_swap.odb,flow/fre_top/pdn.tcl)
	$(call run_top_stage,flow/fre_top/pdn.tcl)

$(TOP)/2_4_taps.odb: $(call top_stage,$(TOP)/2_3_pdn.odb,flow/scripts/top_taps.tcl)
	$(call run_top_stage,flow/scripts/top_taps.tcl)

$(TOP)/2_5_pins.odb: $(call top_stage,$(TOP)/2_4_taps.odb,flow/fre_top/pins.tcl)
	$(call run_top_stage,flow/fre_top/pins.tcl)

$(TOP)/3_1_global_place.odb: $(call top_stage,$(TOP)/2_5_pins.odb,flow/scripts/top_global_place.tcl flow/scripts/top_fences.tcl)
	$(call run_top_stage,flow/scripts/top_global_place.tcl)

# the tile's chains, as its own stitch listed them
$(TILE)/reports/scan_chains.txt: $(TILE)/3_2_scan_stitch.odb
	test -s $@

$(TOP)/3_2_scan_stitch.odb: $(call top_stage,$(TOP)/3_1_global_place.odb,flow/scripts/top_scan_stitch.tcl \
                             $(TILE)/reports/scan_chains.txt)
	$(call run_top_stage,flow/scripts/top_scan_stitch.tcl)

$(TOP)/3_3_repair.odb: $(call top_stage,$(TOP)/3_2_scan_stitch.odb,flow/scripts/top_repair.tcl flow/scripts/top_fences.tcl flow/scripts/top_bus.tcl)
	$(call run_top_stage,flow/scripts/top_repair.tcl)

$(TOP)/3_4_place.odb: $(call top_stage,$(TOP)/3_3_repair.odb,flow/scripts/top_detail_place.tcl flow/scripts/top_fences.tcl)
	$(call run_top_stage,flow/scripts/top_detail_place.tcl)

# reports by path class, checks and a picture
$(TOP)/reports/3_4_place_%.rpt: $(call top_stage,$(TOP)/3_4_place.odb,flow/scripts/top_report.tcl constraints/fre_top_shift.sdc)
	mkdir -p $(TOP)/reports $(TOP)/logs
	LEVEL=fre_top BUILD_DIR=$(TOP) STAGE=3_4_place MODE=$* \
	  $(OPENROAD) -log $(TOP)/logs/3_5_report_$*.log flow/scripts/top_report.tcl

$(TOP)/3_4_place.png: $(call top_stage,$(TOP)/3_4_place.odb,flow/scripts/top_image.tcl flow/fre_top/image.py)
	LEVEL=fre_top BUILD_DIR=$(TOP) STAGE=3_4_place PYTHON_EXE=$${PYTHON_EXE:-python3} \
	  $(OPENROAD) -log $(TOP)/logs/3_6_image.log flow/scripts/top_image.tcl

top-place: $(TOP)/reports/3_4_place_func.rpt $(TOP)/reports/3_4_place_shift.rpt $(TOP)/3_4_place.png
	LEVEL=fre_top PLACED=$(TOP)/3_4_place.odb $(OPENROAD) scripts/check_top_floorplan.tcl
	@cat $(TOP)/logs/*.time | paste -d' ' <(ls $(TOP)/logs/*.time | xargs -n1 basename) -

top-check:
	LEVEL=fre_top PLACED=$(TOP)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_top_floorplan.tcl

# CI runs the top through global placement and the stitch that follows it, where the
# constraints, the tiles' placement and the supplies are checked as in ci-tile.
ci-top: $(TOP)/3_2_scan_stitch.odb $(call stamp,constraints/fre_top_shift.sdc)
	for mode in func shift; do \
	  LEVEL=fre_top BUILD_DIR=$(TOP) STAGE=3_2_scan_stitch MODE=$$mode \
	    $(OPENROAD) -log $(TOP)/logs/ci_$$mode.log flow/scripts/ci_checks.tcl; \
	done
	LEVEL=fre_top PLACED=$(TOP)/3_2_scan_stitch.odb $(OPENROAD) scripts/check_top_floorplan.tcl

clean-top:
	rm -rf $(TOP) build/stamps/build/fre_top

# The top is judged early on its stitched placement, with the tile's views from its own.
early-fre_top: ci-top
	signoff run signoff/fre_top.toml -j $(SIGNOFF_CORES) --early $(TOP)/3_2_scan_stitch.odb --out build/signoff/early_fre_top

# four-state simulation, control outputs known after reset
# By default the synthesized netlists are simulated. XCHECK_STAGE=6_final takes the netlists
# of both levels' databases of that stage, and XCHECK_TOP and XCHECK_TILE name any other
# netlist or database. XCHECK_MODELS=project takes the project's sequential models in place
# of the kit's.
XCHECK_STAGE ?= 1_synth
XCHECK_FORMAT := $(if $(filter 1_synth,$(XCHECK_STAGE)),v,odb)
XCHECK_TOP ?= $(TOP)/$(XCHECK_STAGE).$(XCHECK_FORMAT)
XCHECK_TILE ?= $(TILE)/$(XCHECK_STAGE).$(XCHECK_FORMAT)
XCHECK_MODELS ?= kit
XCHECK_OUT ?= build/xcheck
.PHONY: xcheck
xcheck: $(XCHECK_TOP) $(XCHECK_TILE) $(call stamp,tb/fre_top_xcheck_tb.sv tb/fre_sequential_cells.v \
        scripts/xcheck.sh scripts/scan_netlist.tcl)
	XCHECK_MODELS=$(XCHECK_MODELS) scripts/xcheck.sh $(XCHECK_OUT) $(XCHECK_TOP) $(XCHECK_TILE)

# fabric reset skew test of the top testbench, on the RTL in RESET_SKEW_RTL
# The test holds a synchroniser flop inside the design, so it is built with FRE_TB_PROBE in a
# folder of its own and is not one of design.json's runs. A run passes when its last line,
# Verilator's own lines aside, is BENCH PASS.
RESET_SKEW_RTL ?= rtl
RESET_SKEW_OUT ?= build/reset_skew
RESET_SKEW_PHASES := 370 1330 2090
.PHONY: reset-skew
reset-skew:
	mkdir -p $(RESET_SKEW_OUT)
	MAKEFLAGS= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  -DFRE_TB_PROBE -j 2 --top-module fre_top_tb --Mdir $(RESET_SKEW_OUT)/obj -o bench \
	  $(RESET_SKEW_RTL)/fre_pkg.sv $(filter-out %/fre_pkg.sv,$(sort $(wildcard $(RESET_SKEW_RTL)/fre_*.sv))) \
	  tb/fre_sequential_cells.v tb/fre_top_tb.sv > $(RESET_SKEW_OUT)/build.log 2>&1 || { tail -n 20 $(RESET_SKEW_OUT)/build.log; exit 1; }
	status=0; \
	for phase in $(RESET_SKEW_PHASES); do \
	  log=$(RESET_SKEW_OUT)/hclk_phase_$$phase.log; \
	  $(RESET_SKEW_OUT)/obj/bench +test=fabric_reset_skew +hclk_phase_ps=$$phase +period_ns=1 > $$log 2>&1 || true; \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' || { grep -E '^failed' $$log || true; status=1; }; \
	  echo "hclk phase $$phase ps: $$(grep -E '^BENCH' $$log | tail -n 1)"; \
	done; \
	exit $$status

# scan shift simulation through every chain of a level's database
SCAN_STAGE ?= 3_4_place
.PHONY: scan-tile
scan-tile: $(TILE)/$(SCAN_STAGE).odb $(call stamp,tb/fre_tile_scan_tb.sv tb/scan_shift.svh tb/fre_sequential_cells.v \
           scripts/scan_shift.sh scripts/scan_netlist.tcl)
	scripts/scan_shift.sh build/scan_tile fre_tile_scan_tb $(TILE)/reports/scan_chains.txt $(TILE)/$(SCAN_STAGE).odb

# the top's chains as its stitch listed them, with the tile's netlist in all twelve places
$(TOP)/reports/scan_chains.txt: $(TOP)/3_2_scan_stitch.odb
	test -s $@

# The shift is cut to the longest chain and 256 bits more, flush pattern included, because
# every shift cycle toggles the logic of twelve tiles. That takes about 25 minutes, against
# an estimated 45 at the tile's rule of twice the longest chain. Any database or listing can
# be given in place of the defaults, as long as the tile's chains are those the listing counts.
SCAN_TOP_DATABASE ?= $(TOP)/$(SCAN_STAGE).odb
SCAN_TILE_DATABASE ?= $(TILE)/$(SCAN_STAGE).odb
SCAN_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt
.PHONY: scan-top
scan-top: $(SCAN_TOP_DATABASE) $(SCAN_TILE_DATABASE) $(SCAN_TOP_CHAINS) \
          $(call stamp,tb/fre_top_scan_tb.sv tb/scan_shift.svh tb/fre_sequential_cells.v \
          scripts/scan_shift.sh scripts/scan_netlist.tcl)
	SCAN_PLUSARGS=+tail=256 scripts/scan_shift.sh build/scan_top fre_top_scan_tb $(SCAN_TOP_CHAINS) \
	  $(SCAN_TOP_DATABASE) $(SCAN_TILE_DATABASE)

# proof that the monitor's registers tied to zero by synthesis change none of its outputs
# The square task proves the lemma that the proof assumes. The test moves the lanes' stage 2
# tag a stage early in a copy of the monitor and passes only if the same proof then fails.
FORMAL := build/formal
SBY := sby -f -j 1
.PHONY: monitor-proof monitor-proof-test

monitor-proof:
	mkdir -p $(FORMAL)
	for task in square prove; do \
	  /usr/bin/time -f "$$task: %e s, %M kB" $(SBY) -d $(FORMAL)/$$task formal/fre_monitor.sby $$task \
	    | grep -E 'summary|DONE|ERROR'; \
	done

monitor-proof-test:
	mkdir -p $(FORMAL)/early_rtl
	sed 's/(accumulate\[2:0\])/({accumulate[2], accumulate[0], accumulate[0]})/' rtl/fre_monitor.sv \
	  > $(FORMAL)/early_rtl/fre_monitor.sv
	test "$$(diff rtl/fre_monitor.sv $(FORMAL)/early_rtl/fre_monitor.sv | grep -c '^>')" = 1
	/usr/bin/time -f "early: %e s, %M kB" $(SBY) -d $(FORMAL)/early formal/fre_monitor.sby early \
	  | grep -E 'summary|DONE|ERROR'

# checks of the routed levels
# Each reads the final views by default. Any input can be named on make's command line, so
# that the same check runs on an earlier stage.
STA := sta -no_init -no_splash -exit -threads 1

# flat timing of the top with twelve tile netlists, one corner a session
.PHONY: flat-timing
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TILE_NETLIST ?= $(TILE)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_TILE_SPEF ?= $(TILE)/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= build/flat_timing

flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	  MODE=$${run%_*} CORNER=$${run#*_} PLATFORM=$(TILE)/platform.tcl REPORT=$(FLAT_OUT)/$$run.rpt \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    TILE_SPEF=$(FLAT_TILE_SPEF) CLOCKS=$(FLAT_CLOCKS) \
	    $(STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$$run.log 2>&1 || status=1; \
	  grep -E '^(FAIL|flat)' $(FLAT_OUT)/$$run.log || tail -n 3 $(FLAT_OUT)/$$run.log; \
	done; \
	exit $$status

# threshold flavours and typical leakage of each level's own cells, before the recovery on the
# routed database and after it on the final one, and of the macro with its twelve tiles
.PHONY: vt-mix
VT_TILE_DB ?= $(TILE)/6_final.odb
VT_TILE_SPEF ?= $(TILE)/6_final.spef
VT_TOP_DB ?= $(TOP)/6_final.odb
VT_TOP_SPEF ?= $(TOP)/6_final.spef
VT_TILE_BEFORE ?= $(TILE)/5_2_route.odb
VT_TOP_BEFORE ?= $(TOP)/5_2_route.odb
VT_TOP_PLATFORM ?= $(TOP)/platform.tcl
VT_TILE_VIEW ?= $(TILE)/fre_tile_typical.lib
VT_OUT ?= build/vt_mix
TILE_INSTANCES := 12

vt-mix:
	mkdir -p $(VT_OUT)
	rm -f $(VT_OUT)/*.row
	status=0; \
	for stage in before after; do \
	  if [ $$stage = before ]; then tile_db=$(VT_TILE_BEFORE); top_db=$(VT_TOP_BEFORE); \
	    tile_spef=$(dir $(VT_TILE_BEFORE))5_3_extract.spef; top_spef=$(dir $(VT_TOP_BEFORE))5_3_extract.spef; \
	  else tile_db=$(VT_TILE_DB); top_db=$(VT_TOP_DB); tile_spef=$(VT_TILE_SPEF); top_spef=$(VT_TOP_SPEF); fi; \
	  LEVEL=fre_tile DATABASE=$$tile_db SPEF=$$tile_spef PLATFORM=$(TILE)/platform.tcl REPORT=$(VT_OUT)/fre_tile_$$stage.row \
	    $(OPENROAD) -log $(VT_OUT)/fre_tile_$$stage.log scripts/vt_mix.tcl > /dev/null || status=1; \
	  LEVEL=fre_top DATABASE=$$top_db SPEF=$$top_spef PLATFORM=$(VT_TOP_PLATFORM) VIEWS=$(VT_TILE_VIEW) \
	    REPORT=$(VT_OUT)/fre_top_$$stage.row $(OPENROAD) -log $(VT_OUT)/fre_top_$$stage.log scripts/vt_mix.tcl > /dev/null || status=1; \
	done; \
	{ printf '%-9s %-6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %9s %10s\n' level stage cells RVT share area LVT share area \
	    SLVT share area 'area um2' 'leak uW'; \
	  for level in fre_tile fre_top; do for stage in before after; do \
	    sed "s/^$$level */$$(printf '%-9s %-6s ' $$level $$stage)/" $(VT_OUT)/$${level}_$$stage.row 2>/dev/null || echo "$$level $$stage no figures"; \
	  done; done; \
	  for stage in before after; do \
	    cat $(VT_OUT)/fre_tile_$$stage.row $(VT_OUT)/fre_top_$$stage.row 2>/dev/null | awk -v stage=$$stage -v tiles=$(TILE_INSTANCES) \
	      '{ scale = ($$1 == "fre_tile") ? tiles : 1; n++; cells += scale * $$2; r += scale * $$3; l += scale * $$6; sl += scale * $$9; \
	         area += scale * $$12; leak += scale * $$13 } \
	       END { if (n == 2) printf "%-9s %-6s %6d %6d %5.1f%% %6s %6d %5.1f%% %6s %6d %5.1f%% %6s %9.1f %10.2f\n", "macro", stage, \
	         cells, r, 100 * r / cells, "", l, 100 * l / cells, "", sl, 100 * sl / cells, "", area, leak; \
	         else print "macro     " stage " no figures" }'; \
	  done; \
	  printf 'macro: the top and %d tiles; plan: RVT at least 35%% and SLVT at most 25%% of the cells at each level\n' $(TILE_INSTANCES); \
	} | tee $(VT_OUT)/vt_mix.txt; \
	grep -h '^FAIL' $(VT_OUT)/*.log || true; \
	exit $$status

# clock arrival at the top's registers and tiles, and port-register skew, at both corners;
# make signoff runs it on the tile as well
.PHONY: clock-figures
CLOCK_LEVEL ?= fre_top
CLOCK_DB ?= $(TOP)/6_final.odb
CLOCK_SPEF ?= $(TOP)/6_final.spef
CLOCK_PLATFORM ?= $(TOP)/platform.tcl
CLOCK_VIEWS ?= $(TILE)/fre_tile_CORNER.lib
CLOCK_OUT ?= build/clock_figures

clock-figures:
	mkdir -p $(CLOCK_OUT)
	status=0; \
	for corner in slow fast; do \
	  LEVEL=$(CLOCK_LEVEL) CORNER=$$corner DATABASE=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) PLATFORM=$(CLOCK_PLATFORM) \
	    VIEWS="$(subst CORNER,$$corner,$(CLOCK_VIEWS))" REPORT=$(CLOCK_OUT)/$(CLOCK_LEVEL)_$$corner.rpt \
	    $(OPENROAD) -log $(CLOCK_OUT)/$(CLOCK_LEVEL)_$$corner.log scripts/clock_figures.tcl > /dev/null || status=1; \
	  grep -h -E '^(FAIL|clock_figures)' $(CLOCK_OUT)/$(CLOCK_LEVEL)_$$corner.log; \
	done; \
	exit $$status

# hold buffers of each level by unit and path class
.PHONY: hold-census
HOLD_TILE_BUILD ?= $(TILE)
HOLD_TOP_BUILD ?= $(TOP)
HOLD_OUT ?= build/hold_census

hold-census:
	mkdir -p $(HOLD_OUT)
	status=0; \
	for level in fre_tile fre_top; do \
	  if [ $$level = fre_tile ]; then build=$(HOLD_TILE_BUILD); else build=$(HOLD_TOP_BUILD); fi; \
	  LEVEL=$$level BUILD_DIR=$$build REPORT=$(HOLD_OUT)/$$level.rpt \
	    $(OPENROAD) -log $(HOLD_OUT)/$$level.log scripts/hold_census.tcl > /dev/null || status=1; \
	  grep -h -E '^(FAIL|hold_census)' $(HOLD_OUT)/$$level.log; \
	done; \
	exit $$status

# IR feed points of the top under its bumps, written into its sign-off configuration
.PHONY: ir-sources
IR_DB ?= $(TOP)/6_final.odb

ir-sources:
	mkdir -p build/ir_sources
	DATABASE=$(IR_DB) CONFIG=signoff/fre_top.toml $(OPENROAD) -log build/ir_sources/ir_sources.log scripts/ir_sources.tcl
	signoff validate signoff/fre_top.toml

# fre_top views for chip integration, from the routed top, one corner a session
TOP_VIEWS := $(TOP)/fre_top.lef $(TOP)/fre_top_slow.lib $(TOP)/fre_top_typical.lib $(TOP)/fre_top_fast.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP)/fre_top_%.lib: $(call top_stage,$(TOP)/6_final.odb,flow/scripts/abstract.tcl flow/scripts/view_checks.py \
                       flow/fre_top/views.tcl) $(call stamp,$(TOP)/6_final.spef)
	mkdir -p $(TOP)/logs
	LEVEL=fre_top BUILD_DIR=$(TOP) VIEW_CORNER=$* VIEW_STAGE=6_final \
	  $(OPENROAD) -log $(TOP)/logs/views_$*.log flow/scripts/abstract.tcl

$(TOP)/fre_top.lef: $(TOP)/fre_top_slow.lib
	test -s $@

# views for chip integration, from the final databases of both levels
# The SDC of each mode is written out by the tool with the port budgets resolved, since the
# committed constraints compute them from the clock tree at read time. The shell creates
# MANIFEST.md5 before find runs, so the manifest is kept out of its own list.
HANDOFF := build/handoff
HANDOFF_VIEWS = $(1)/6_final.gds $(1)/$(2).lef $(1)/$(2)_slow.lib $(1)/$(2)_typical.lib $(1)/$(2)_fast.lib \
                $(1)/6_final.v $(1)/6_final.spef
.PHONY: handoff
handoff: $(call HANDOFF_VIEWS,$(TILE),fre_tile) $(call HANDOFF_VIEWS,$(TOP),fre_top) build/vt_mix/vt_mix.txt
	rm -rf $(HANDOFF)
	for level in fre_tile fre_top; do \
	  build=build/$$level; out=$(HANDOFF)/$$level; mkdir -p $$out; \
	  cp $$build/6_final.gds $$out/$$level.gds; cp $$build/$$level.lef $$out/; \
	  for corner in slow typical fast; do cp $$build/$${level}_$$corner.lib $$out/; done; \
	  cp $$build/6_final.v $$out/$$level.v; cp $$build/6_final.spef $$out/$$level.spef; \
	  for mode in func shift; do \
	    LEVEL=$$level BUILD_DIR=$$build MODE=$$mode SDC_OUT=$$out/$${level}_$$mode.sdc \
	      $(OPENROAD) -log $$out/sdc_$$mode.log flow/scripts/write_sdc.tcl > /dev/null; \
	  done; \
	done
	cp build/vt_mix/vt_mix.txt $(HANDOFF)/leakage.txt
	cd $(HANDOFF) && find . -type f ! -name '*.log' ! -name MANIFEST.md5 | sort | xargs md5sum > MANIFEST.md5
	cat $(HANDOFF)/MANIFEST.md5

# the hand-off's leakage report follows the databases that it reads
build/vt_mix/vt_mix.txt: $(call stamp,$(VT_TILE_DB) $(VT_TOP_DB) $(VT_TILE_BEFORE) $(VT_TOP_BEFORE))
	$(MAKE) --no-print-directory vt-mix

# full sign-off of both levels from the committed files, at the pinned thread count
# Every stage writes its wall time next to its log, and each sign-off run and check is timed
# into build/signoff_times.txt. The sign-off runs, one level after the other since the top
# reads the tile's power from the tile's run, go side by side with the own checks, which are
# single-threaded. The checks are called as plain make, because a recipe line that names
# $(MAKE) runs even under make -n, sign-off runs included.
.PHONY: signoff
SIGNOFF_TIMES := build/signoff_times.txt
# --record after a change that moves the main figures, so that runs/signoff.csv follows them.
# A release start takes --release alone: the command refuses --record beside it, and a release
# compares its figures with the committed record, which must come from a run of the same build.
SIGNOFF_FLAGS ?=
timed = /usr/bin/time -a -o $(SIGNOFF_TIMES) -f '$(1) %e s'

signoff: tile-final tile-views top-final top-views
	rm -f $(SIGNOFF_TIMES) build/signoff_levels.log build/signoff_checks.log
	{ status=0; \
	  $(call timed,signoff fre_tile) signoff run signoff/fre_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fre_tile || status=1; \
	  $(call timed,ir sources) make --no-print-directory ir-sources || status=1; \
	  $(call timed,signoff fre_top) signoff run signoff/fre_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/fre_top || status=1; \
	  exit $$status; } > build/signoff_levels.log 2>&1 & levels=$$!; \
	{ status=0; \
	  $(call timed,flat timing) make --no-print-directory flat-timing || status=1; \
	  $(call timed,vt mix) make --no-print-directory vt-mix || status=1; \
	  $(call timed,clock figures) make --no-print-directory clock-figures || status=1; \
	  $(call timed,clock figures fre_tile) make --no-print-directory clock-figures CLOCK_LEVEL=fre_tile \
	    CLOCK_DB=$(TILE)/6_final.odb CLOCK_SPEF=$(TILE)/6_final.spef CLOCK_PLATFORM=$(TILE)/platform.tcl \
	    CLOCK_VIEWS= || status=1; \
	  $(call timed,hold census) make --no-print-directory hold-census || status=1; \
	  $(call timed,four-state) make --no-print-directory xcheck XCHECK_STAGE=6_final XCHECK_OUT=build/xcheck_final || status=1; \
	  $(call timed,scan tile) make --no-print-directory scan-tile SCAN_STAGE=6_final || status=1; \
	  $(call timed,scan top) make --no-print-directory scan-top SCAN_STAGE=6_final || status=1; \
	  $(call timed,floorplan fre_tile) env LEVEL=fre_tile PLACED=$(TILE)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	  $(call timed,floorplan fre_top) env LEVEL=fre_top PLACED=$(TOP)/6_final.odb $(OPENROAD) scripts/check_top_floorplan.tcl || status=1; \
	  exit $$status; } > build/signoff_checks.log 2>&1 & checks=$$!; \
	status=0; \
	wait $$levels || status=1; \
	wait $$checks || status=1; \
	cat build/signoff_levels.log build/signoff_checks.log; \
	cat $(TILE)/logs/*.time $(TOP)/logs/*.time $(SIGNOFF_TIMES); \
	exit $$status

# fre_top clock tree to GDS
.PHONY: top-final
$(TOP)/4_1_cts.odb: $(call top_stage,$(TOP)/3_4_place.odb,flow/scripts/top_cts.tcl flow/scripts/top_fences.tcl \
                     flow/scripts/top_hold.tcl $(TILE)/reports/6_final_func.rpt)
	$(call run_top_stage,flow/scripts/top_cts.tcl)

$(TOP)/5_1_grt.odb: $(call top_stage,$(TOP)/4_1_cts.odb,flow/scripts/top_global_route.tcl flow/scripts/top_fences.tcl \
                     flow/scripts/top_bus_guides.tcl flow/scripts/top_hold.tcl \
                     flow/scripts/top_drivers.tcl)
	$(call run_top_stage,flow/scripts/top_global_route.tcl)

$(TOP)/5_2_route.odb: $(call top_stage,$(TOP)/5_1_grt.odb,flow/scripts/detail_route.tcl)
	$(call run_top_stage,flow/scripts/detail_route.tcl)

# parasitics of the routed database for the stages after it, extracted in a session of its own
$(TOP)/5_3_extract.spef: $(call top_stage,$(TOP)/5_2_route.odb,flow/scripts/extract.tcl)
	$(call run_top_stage,flow/scripts/extract.tcl)

# repair on the router's wires, with its own extraction and reports in both modes
# It is in the chain to GDS, and make top-eco also writes its reports.
.PHONY: top-eco
top-eco: $(TOP)/reports/5_4_eco_func.rpt $(TOP)/reports/5_4_eco_shift.rpt

$(TOP)/5_4_eco.odb: $(call top_stage,$(TOP)/5_3_extract.spef,flow/scripts/top_eco.tcl flow/scripts/top_fences.tcl)
	$(call run_top_stage,flow/scripts/top_eco.tcl)

$(TOP)/5_4_eco.spef: private export EXTRACT_FROM := 5_4_eco
$(TOP)/5_4_eco.spef: $(call top_stage,$(TOP)/5_4_eco.odb,flow/scripts/extract.tcl)
	$(call run_top_stage,flow/scripts/extract.tcl,5_4_eco_extract)

$(TOP)/reports/5_4_eco_%.rpt: $(call top_stage,$(TOP)/5_4_eco.spef,flow/scripts/top_final_report.tcl \
                              flow/scripts/final_report.tcl constraints/fre_top_shift.sdc)
	mkdir -p $(TOP)/reports $(TOP)/logs
	LEVEL=fre_top BUILD_DIR=$(TOP) MODE=$* REPORT_STAGE=5_4_eco \
	  $(OPENROAD) -log $(TOP)/logs/5_4_eco_report_$*.log flow/scripts/top_final_report.tcl

# the tree trimmed on the ECO's extraction, by flavour swaps that keep every wire
$(TOP)/5_4_clock_trim.odb: $(call top_stage,$(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef,flow/scripts/top_clock_trim.tcl \
                            flow/scripts/vt_swap.tcl $(TILE)/reports/6_final_func.rpt)
	$(call run_top_stage,flow/scripts/top_clock_trim.tcl)

# leakage recovery on the trimmed database
# The recovery leaves the top's worst setup paths, in the monitor, at its margin, and sign-off
# read them 0.21 to 0.33 ps over it (top-r17 to top-r19), so the top keeps 10.5 ps instead
# of the settings' 10 to stay above the 10.27 ps that release 1.1 reached.
$(TOP)/5_5_vt_recovery.odb: private export RECOVERY_INPUT := 5_4_clock_trim
$(TOP)/5_5_vt_recovery.odb: private export RECOVERY_SPEF := 5_4_eco
TOP_RECOVERY_SETUP_MARGIN := 10.5
$(TOP)/5_5_vt_recovery.odb: private export RECOVERY_SETUP_MARGIN := $(TOP_RECOVERY_SETUP_MARGIN)
$(TOP)/5_5_vt_recovery.odb: $(call top_stage,$(TOP)/5_4_clock_trim.odb $(TOP)/5_4_eco.spef,flow/scripts/vt_recovery.tcl \
                             flow/scripts/vt_swap.tcl) build/stamps/TOP_RECOVERY_SETUP_MARGIN.var
	$(call run_top_stage,flow/scripts/vt_recovery.tcl)

$(TOP)/6_1_fill.odb: $(call top_stage,$(TOP)/5_5_vt_recovery.odb,flow/scripts/fill.tcl)
	$(call run_top_stage,flow/scripts/fill.tcl)

# The stream takes the routed tile's GDS with the platform's cells.
$(TOP)/6_final.odb: $(call top_stage,$(TOP)/6_1_fill.odb,flow/scripts/top_final.tcl)
	$(call run_top_stage,flow/scripts/top_final.tcl)

$(TOP)/6_final.def $(TOP)/6_final.spef $(TOP)/6_final.views: $(TOP)/6_final.odb
	test -s $@

$(TOP)/6_final.gds: $(call stamp,$(TOP)/6_final.def $(TOP)/6_final.views $(TILE)/6_final.gds flow/scripts/stream_gds.py)
	/usr/bin/time -f '%e s, %M kB' -o $(TOP)/logs/6_2_gds.time \
	  $${PYTHON_EXE:-python3} flow/scripts/stream_gds.py $(TOP)/6_final.def $@ $$(cat $(TOP)/6_final.views) \
	  > $(TOP)/logs/6_2_gds.log
	@echo "$(notdir $@): $$(tail -1 $(TOP)/logs/6_2_gds.log), $$(cat $(TOP)/logs/6_2_gds.time)"

# reports on the extracted parasitics, both corners in one session
$(TOP)/reports/6_final_%.rpt: $(call top_stage,$(TOP)/6_final.odb,flow/scripts/top_final_report.tcl \
                              flow/scripts/final_report.tcl constraints/fre_top_shift.sdc) \
                              $(call stamp,$(TOP)/6_final.spef)
	mkdir -p $(TOP)/reports $(TOP)/logs
	LEVEL=fre_top BUILD_DIR=$(TOP) MODE=$* \
	  $(OPENROAD) -log $(TOP)/logs/6_3_report_$*.log flow/scripts/top_final_report.tcl

# picture of the routed top, signal wires on M2 to M7
$(TOP)/6_final.png: $(call stamp,$(TOP)/6_final.def $(TOP)/6_final.views flow/scripts/route_image.py \
                    flow/scripts/top_route_image.py)
	$${PYTHON_EXE:-python3} flow/scripts/top_route_image.py $(TOP)/6_final.def $@ $$(cat $(TOP)/6_final.views) \
	  > $(TOP)/logs/6_4_image.log 2>&1

top-final: $(TOP)/reports/6_final_func.rpt $(TOP)/reports/6_final_shift.rpt $(TOP)/6_final.gds $(TOP)/6_final.png
	@cat $(TOP)/logs/*.time | paste -d' ' <(ls $(TOP)/logs/*.time | xargs -n1 basename) -
