# Saury-MW build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# Each stage depends on a stamp holding a hash of its inputs, rewritten only
# when the hash changes, so a stage reruns on new content and never on a
# touched file alone.
STAMP := flow/common/stamp.sh
export PLATFORM_DIR := build/platform
# Every stage's wall time and thread count go to build/times.txt
TIMED = flow/common/timed.sh build/times.txt $@
YOSYS = $(TIMED) 1 yosys
OPENROAD = $(TIMED) 4 openroad -no_init -exit -threads 4
SLICE_THREADS ?= 8
SLICE_OPENROAD = THREADS=$(SLICE_THREADS) $(TIMED) $(SLICE_THREADS) openroad -no_init -exit -threads $(SLICE_THREADS)

# Run-time kit
PLATFORM_STAMP := $(PLATFORM_DIR)/.done

.PHONY: platform
platform: $(PLATFORM_STAMP)

build/platform.hash: FORCE
	@$(STAMP) $@ flow/common/platform.sh

$(PLATFORM_STAMP): build/platform.hash
	flow/common/platform.sh $(PLATFORM_DIR)

# Slice
SLICE ?= build/saury_slice
# MISS_ENTRIES is left to the RTL default unless given here, because
# equivalence compares the netlist against the RTL as written.
MISS_ENTRIES ?=
SLICE_PARAMS := $(if $(MISS_ENTRIES),MISS_ENTRIES=$(MISS_ENTRIES))
SLICE_RTL ?= rtl/saury_pkg.sv $(sort $(wildcard rtl/saury_slice_*.sv)) rtl/saury_slice.sv \
  rtl/saury_sram_256x64.sv rtl/saury_rf_128x64.sv rtl/saury_clock_gate.sv
# The database that sign-off and the views read: 6_final, or the ECO's
# (SLICE_FINAL=$(SLICE)/7_eco) when the routed slice needs one
SLICE_FINAL ?= $(SLICE)/6_final
SLICE_FUNC_SDC := constraints/saury_slice_func.sdc
SLICE_SHIFT_SDC := constraints/saury_slice_shift.sdc
OPENROAD_COMMON := flow/common/platform.tcl flow/common/platform.sh flow/slice/settings.tcl

$(SLICE)/1_synth.hash: FORCE | $(PLATFORM_STAMP)
	@$(STAMP) $@ $(SLICE_RTL) flow/common/synth.tcl flow/common/platform.sh -- SLICE_PARAMS=$(SLICE_PARAMS)

$(SLICE)/1_synth.v: $(SLICE)/1_synth.hash | $(PLATFORM_STAMP)
	mkdir -p $(SLICE)/logs $(SLICE)/reports
	SYNTH_TOP=saury_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_PARAMS="$(SLICE_PARAMS)" \
	SYNTH_NETLIST=$@ SYNTH_REPORT=$(SLICE)/reports/synth_cells.txt \
	$(YOSYS) -q -l $(SLICE)/logs/1_synth.log -c flow/common/synth.tcl
	cat $(SLICE)/reports/synth_cells.txt

$(SLICE)/2_1_floorplan.hash: $(SLICE)/1_synth.v FORCE
	@$(STAMP) $@ $(SLICE)/1_synth.v flow/slice/floorplan.tcl flow/slice/macros.tcl $(OPENROAD_COMMON)

$(SLICE)/2_1_floorplan.odb: $(SLICE)/2_1_floorplan.hash
	NETLIST=$(SLICE)/1_synth.v ODB_OUT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/2_1_floorplan.log flow/slice/floorplan.tcl

$(SLICE)/2_2_scan.hash: $(SLICE)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(SLICE)/2_1_floorplan.odb flow/slice/scan_swap.tcl flow/common/scan_swap.tcl $(OPENROAD_COMMON)

$(SLICE)/2_2_scan.odb: $(SLICE)/2_2_scan.hash
	ODB_IN=$(SLICE)/2_1_floorplan.odb ODB_OUT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/2_2_scan.log flow/slice/scan_swap.tcl

$(SLICE)/2_3_pdn.hash: $(SLICE)/2_2_scan.odb FORCE
	@$(STAMP) $@ $(SLICE)/2_2_scan.odb flow/slice/pdn.tcl $(OPENROAD_COMMON)

$(SLICE)/2_3_pdn.odb: $(SLICE)/2_3_pdn.hash
	ODB_IN=$(SLICE)/2_2_scan.odb ODB_OUT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/2_3_pdn.log flow/slice/pdn.tcl

$(SLICE)/2_floorplan.hash: $(SLICE)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $(SLICE)/2_3_pdn.odb flow/slice/pins.tcl $(OPENROAD_COMMON)

$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.hash
	ODB_IN=$(SLICE)/2_3_pdn.odb ODB_OUT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/2_4_pins.log flow/slice/pins.tcl

$(SLICE)/3_place.hash: $(SLICE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(SLICE)/2_floorplan.odb $(SLICE_FUNC_SDC) flow/slice/place.tcl flow/common/scan_stitch.tcl $(OPENROAD_COMMON)

$(SLICE)/3_place.odb: $(SLICE)/3_place.hash
	ODB_IN=$(SLICE)/2_floorplan.odb SDC=$(SLICE_FUNC_SDC) ODB_OUT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/3_place.log flow/slice/place.tcl

$(SLICE)/3_timing.hash: $(SLICE)/3_place.odb FORCE
	@$(STAMP) $@ $(SLICE)/3_place.odb $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) flow/slice/report_timing.tcl $(OPENROAD_COMMON)

$(SLICE)/reports/3_timing.txt: $(SLICE)/3_timing.hash
	ODB_IN=$(SLICE)/3_place.odb REPORT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/3_timing.log flow/slice/report_timing.tcl

.PHONY: slice-synth slice-floorplan slice-place
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb $(SLICE)/reports/3_timing.txt

# Slice views for the top, from the final routed database
SLICE_VIEWS := $(SLICE)/views

$(SLICE_VIEWS)/views.hash: $(SLICE_FINAL).odb FORCE
	@$(STAMP) $@ $(SLICE_FINAL).odb $(SLICE_FINAL).spef $(SLICE_FUNC_SDC) flow/slice/views.tcl $(OPENROAD_COMMON)

$(SLICE_VIEWS)/saury_slice.lef: $(SLICE_VIEWS)/views.hash
	ODB_IN=$(SLICE_FINAL).odb LEF_OUT=$@ VIEW=lef \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/views_lef.log flow/slice/views.tcl

$(SLICE_VIEWS)/saury_slice_%.lib: $(SLICE_VIEWS)/views.hash
	ODB_IN=$(SLICE_FINAL).odb SPEF=$(SLICE_FINAL).spef SDC=$(SLICE_FUNC_SDC) LIB_OUT=$@ VIEW=$* \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/views_$*.log flow/slice/views.tcl

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/saury_slice.lef $(SLICE_VIEWS)/saury_slice_ss.lib \
  $(SLICE_VIEWS)/saury_slice_tt.lib $(SLICE_VIEWS)/saury_slice_ff.lib

# Checks
.PHONY: check-withdrawn check-floorplan ci-flow
check-withdrawn: $(PLATFORM_STAMP) $(SLICE)/1_synth.v
	scripts/check_withdrawn.sh $(PLATFORM_DIR) $(SLICE)/1_synth.v $(wildcard $(SLICE)/*.odb $(SLICE_VIEWS)/*.lef $(SLICE_VIEWS)/*.lib)

check-floorplan: $(SLICE)/3_place.odb
	ODB_IN=$(SLICE)/3_place.odb $(SLICE_OPENROAD) -log $(SLICE)/logs/check_floorplan.log scripts/check_floorplan.tcl

# CI runs the slice to placement in one make graph and then checks it, so
# that no stage is built twice within a run.
ci-flow: CI_START := $(shell date +%s)
ci-flow: $(SLICE)/3_place.odb $(SLICE)/reports/3_timing.txt
	for mode in func shift; do \
	  MODE=$$mode ODB_IN=$(SLICE)/3_place.odb \
	  $(SLICE_OPENROAD) -log $(SLICE)/logs/check_place_$$mode.log flow/slice/check_place.tcl; \
	done
	ODB_IN=$(SLICE)/3_place.odb $(SLICE_OPENROAD) -log $(SLICE)/logs/check_floorplan.log scripts/check_floorplan.tcl
	scripts/check_withdrawn.sh $(PLATFORM_DIR) $(SLICE)/1_synth.v $(wildcard $(SLICE)/*.odb)
	echo "ci-flow: passed in $$(( $$(date +%s) - $(CI_START) )) s"

-include flow/top.mk
-include model/model.mk
-include flow/slice/backend.mk
-include scripts/checks.mk

# Cells per level, from each level's synthesis report
LEVEL_REPORTS := $(SLICE)/reports/synth_cells.txt $(if $(TOP),$(TOP)/reports/synth_cells.txt)

.PHONY: cell-report
cell-report: $(SLICE)/1_synth.v $(if $(TOP),$(TOP)/1_synth.v)
	{ printf '%-12s %8s %8s %7s %10s %8s\n' level cells flops macros area_um2 slvt; \
	  for report in $(LEVEL_REPORTS); do \
	    awk '{value[$$1] = $$2; if ($$1 == "cells_SLvt") slvt = $$3} \
	      END {printf "%-12s %8d %8d %7d %10.1f %8s\n", value["design"], value["standard_cells"], \
	      value["flops"], value["macros"], value["standard_cell_area_um2"], slvt}' $$report; \
	  done; } | tee build/cell_counts.txt

# Layout pictures of the placed levels, committed under runs/images
runs/images/%_place.png: build/%/3_place.odb scripts/layout_boxes.tcl scripts/layout_png.py
	mkdir -p runs/images
	ODB_IN=$< BOXES_OUT=build/$*/reports/3_place.boxes $(OPENROAD) -log build/$*/logs/picture.log scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_png.py build/$*/reports/3_place.boxes $@ $(if $(filter saury_top,$*),1000,600)

# The routed slice, metals only, from its final GDS
runs/images/saury_slice_routed.png: $(SLICE_FINAL).gds scripts/gds_png.py
	mkdir -p runs/images
	$(PYTHON_EXE) scripts/gds_png.py $< $@ 600

.PHONY: pictures
pictures: runs/images/saury_slice_place.png runs/images/saury_top_place.png \
  runs/images/saury_slice_routed.png top-pictures

include ci.mk
include signoff.mk
include flow/handoff.mk
