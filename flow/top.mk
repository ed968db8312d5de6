# saury_top stages, included by the Makefile
# The slice is a blackbox here. Synthesis still reads its RTL for the port list.

TOP ?= build/saury_top
TOP_RTL ?= rtl/saury_pkg.sv $(filter-out rtl/saury_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_FUNC_SDC := constraints/saury_top_func.sdc
TOP_SLICE_LEF ?= $(SLICE)/views/saury_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/views/saury_slice_ss.lib
TOP_COMMON := flow/common/platform.tcl flow/common/platform.sh

# synthesis
$(TOP)/1_synth.hash: FORCE | $(PLATFORM_STAMP)
	@$(STAMP) $@ $(TOP_RTL) flow/common/synth.tcl flow/common/platform.sh

$(TOP)/1_synth.v: $(TOP)/1_synth.hash | $(PLATFORM_STAMP)
	mkdir -p $(TOP)/logs $(TOP)/reports
	SYNTH_TOP=saury_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOX=saury_slice \
	SYNTH_NETLIST=$@ SYNTH_REPORT=$(TOP)/reports/synth_cells.txt \
	$(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/common/synth.tcl
	cat $(TOP)/reports/synth_cells.txt

# floorplan, pins and power grid
$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
	  flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/strap_ends.tcl flow/top/strips.tcl $(TOP_COMMON)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	NETLIST=$(TOP)/1_synth.v SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) ODB_OUT=$@ \
	$(OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/top/floorplan.tcl

# scan, placement and repair
$(TOP)/3_place.hash: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/2_floorplan.odb $(TOP_SLICE_LIB) $(TOP_FUNC_SDC) $(TOP_LIMITS_SDC) \
	  flow/top/place.tcl flow/top/scan.tcl flow/top/strips.tcl flow/common/scan_swap.tcl $(TOP_COMMON)

$(TOP)/3_place.odb: $(TOP)/3_place.hash
	ODB_IN=$(TOP)/2_floorplan.odb SLICE_LIB=$(TOP_SLICE_LIB) SDC=$(TOP_FUNC_SDC) LIMITS_SDC=$(TOP_LIMITS_SDC) ODB_OUT=$@ \
	$(OPENROAD) -log $(TOP)/logs/3_place.log flow/top/place.tcl

# placed timing at SS
$(TOP)/3_timing.hash: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP)/3_place.odb $(TOP_SLICE_LIB) $(TOP_FUNC_SDC) \
	  flow/top/report.tcl $(TOP_COMMON)

$(TOP)/reports/3_timing.txt: $(TOP)/3_timing.hash
	ODB_IN=$(TOP)/3_place.odb SLICE_LIB=$(TOP_SLICE_LIB) FUNC_SDC=$(TOP_FUNC_SDC) \
	REPORT=$@ $(OPENROAD) -log $(TOP)/logs/3_timing.log flow/top/report.tcl

.PHONY: top-synth top-floorplan top-place top-report
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-report: $(TOP)/reports/3_timing.txt

# Back end: clock trees, routing, fill, GDS, routed timing and ECO
# TOP_THREADS pins every OpenROAD run of these stages.
TOP_THREADS ?= 12
TOP_OPENROAD = $(TIMED) $(TOP_THREADS) openroad -no_init -exit -threads $(TOP_THREADS)
TOP_SHIFT_SDC := constraints/saury_top_shift.sdc
TOP_LIMITS_SDC := constraints/saury_top_limits.sdc
TOP_SLICE_VIEWS := $(SLICE)/views/saury_slice_ss.lib $(SLICE)/views/saury_slice_tt.lib $(SLICE)/views/saury_slice_ff.lib
TOP_SLICE_GDS ?= $(SLICE_FINAL).gds
TOP_BACK := flow/top/settings.tcl flow/top/net_names.tcl flow/top/spef_classes.py $(TOP_COMMON)
TOP_ENV = THREADS=$(TOP_THREADS) LIMITS_SDC=$(TOP_LIMITS_SDC) SLICE_LIB_SS=$(SLICE)/views/saury_slice_ss.lib \
  SLICE_LIB_TT=$(SLICE)/views/saury_slice_tt.lib SLICE_LIB_FF=$(SLICE)/views/saury_slice_ff.lib

$(TOP)/4_cts.hash: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP)/3_place.odb $(TOP_SLICE_VIEWS) $(TOP_FUNC_SDC) $(TOP_LIMITS_SDC) flow/top/cts.tcl flow/top/clock_slew.tcl flow/top/scan.tcl $(TOP_BACK)

$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(TOP_ENV) ODB_IN=$(TOP)/3_place.odb SDC=$(TOP_FUNC_SDC) ODB_OUT=$@ \
	$(TOP_OPENROAD) -log $(TOP)/logs/4_cts.log flow/top/cts.tcl

$(TOP)/4_1_shift.hash: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP)/4_cts.odb $(SLICE)/views/saury_slice_ff.lib $(TOP_SHIFT_SDC) $(TOP_LIMITS_SDC) flow/top/shift_hold.tcl $(TOP_BACK)

$(TOP)/4_1_shift.odb: $(TOP)/4_1_shift.hash
	$(TOP_ENV) ODB_IN=$(TOP)/4_cts.odb SDC=$(TOP_SHIFT_SDC) ODB_OUT=$@ \
	$(TOP_OPENROAD) -log $(TOP)/logs/4_1_shift.log flow/top/shift_hold.tcl

$(TOP)/5_1_grt.hash: $(TOP)/4_1_shift.odb FORCE
	@$(STAMP) $@ $(TOP)/4_1_shift.odb $(TOP_SLICE_VIEWS) $(TOP_FUNC_SDC) $(TOP_LIMITS_SDC) flow/top/grt.tcl flow/top/clock_slew.tcl $(TOP_BACK)

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.hash
	$(TOP_ENV) ODB_IN=$(TOP)/4_1_shift.odb SDC=$(TOP_FUNC_SDC) ODB_OUT=$@ REPORTS=$(TOP)/reports \
	$(TOP_OPENROAD) -log $(TOP)/logs/5_1_grt.log flow/top/grt.tcl

$(TOP)/5_2_repair.hash: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP)/5_1_grt.odb $(TOP_SLICE_VIEWS) $(TOP_FUNC_SDC) $(TOP_LIMITS_SDC) flow/top/grt_repair.tcl $(TOP_BACK)

$(TOP)/5_2_repair.odb: $(TOP)/5_2_repair.hash
	$(TOP_ENV) ODB_IN=$(TOP)/5_1_grt.odb SDC=$(TOP_FUNC_SDC) ODB_OUT=$@ REPORTS=$(TOP)/reports \
	$(TOP_OPENROAD) -log $(TOP)/logs/5_2_repair.log flow/top/grt_repair.tcl

$(TOP)/5_route.hash: $(TOP)/5_2_repair.odb FORCE
	@$(STAMP) $@ $(TOP)/5_2_repair.odb flow/top/route.tcl $(TOP_BACK)

$(TOP)/5_route.odb: $(TOP)/5_route.hash
	$(TOP_ENV) ODB_IN=$(TOP)/5_2_repair.odb ODB_OUT=$@ REPORTS=$(TOP)/reports \
	$(TOP_OPENROAD) -log $(TOP)/logs/5_route.log flow/top/route.tcl

# The netlist, DEF and SPEF come from the same session as the database, and the GDS is
# streamed from that DEF with the slice's GDS merged in.
$(TOP)/6_final.hash: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP)/5_route.odb $(TOP_FUNC_SDC) flow/top/finish.tcl flow/top/net_names.tcl flow/top/clock_slew.tcl $(TOP_BACK)

$(TOP)/6_final.odb: $(TOP)/6_final.hash
	$(TOP_ENV) ODB_IN=$(TOP)/5_route.odb SDC=$(TOP_FUNC_SDC) ODB_OUT=$@ \
	NETLIST_OUT=$(TOP)/6_final.v DEF_OUT=$(TOP)/6_final.def SPEF_OUT=$(TOP)/6_final.spef \
	$(TOP_OPENROAD) -log $(TOP)/logs/6_final.log flow/top/finish.tcl

$(TOP)/6_final.v $(TOP)/6_final.def $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

$(TOP)/6_gds.hash: $(TOP)/6_final.def FORCE
	@$(STAMP) $@ $(TOP)/6_final.def $(TOP_SLICE_LEF) $(TOP_SLICE_GDS) flow/top/gds.py

$(TOP)/6_final.gds: $(TOP)/6_gds.hash
	klayout -zz -rd in_def=$(TOP)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd slice_lef=$(TOP_SLICE_LEF) -rd slice_gds=$(TOP_SLICE_GDS) -r flow/top/gds.py \
	  > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }
	tail -3 $(TOP)/logs/6_gds.log

# Routed timing, one mode and corner a session
TOP_CORNER_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(TOP)/reports/6_timing_$(mode)_$(corner).txt))

$(TOP)/reports/6_timing_%.txt: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top/corner.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	$(TOP_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	SDC=constraints/saury_top_$(word 1,$(subst _, ,$*)).sdc ODB_IN=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef \
	REPORT=$@ $(TOP_OPENROAD) -log $(TOP)/logs/6_timing_$*.log flow/top/corner.tcl > /dev/null
	head -16 $@

.PHONY: top-cts top-grt top-route top-final top-gds top-timing
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_2_repair.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds
top-gds: $(TOP)/6_final.gds
top-timing: $(TOP_CORNER_REPORTS)

# ECO on the routed and filled database, for the last setup and hold misses. With
# TOP_ECO_SPEF set to a sign-off run's parasitics folder, it repairs on sign-off's own SPEF, and
# otherwise on the SPEF of the final stage.
TOP_ECO_SPEF ?=
TOP_ECO_SPEF_FILES := $(if $(TOP_ECO_SPEF),$(TOP_ECO_SPEF)/ss.spef $(TOP_ECO_SPEF)/ff.spef)

# One ECO round: $(1) the stage, $(2) the database it starts from, $(3) the SPEF it repairs on
# (SS and FF), $(4) further inputs of its stamp, $(5) its steps, $(6) its SDC
define eco_round
$$(TOP)/$(1).hash: $(2).odb FORCE
	@$$(STAMP) $$@ $(2).odb $$(TOP_SLICE_VIEWS) $(6) $$(TOP_LIMITS_SDC) flow/top/eco.tcl flow/top/eco_repair.tcl flow/top/clock_slew.tcl flow/top/net_names.tcl flow/top/outputs.tcl $$(TOP_BACK) $(4) -- ECO_STEPS=$(5)

# A round that stops the router on DRT-1231 exits with status 3 and names the pins in its .stuck
# file; the next attempt routes their nets again too, and the last one every signal net.
ECO_FULL_AFTER := 3
$$(TOP)/$(1).odb: $$(TOP)/$(1).hash
	rm -f $$(TOP)/$(1).stuck $$(TOP)/logs/$(1)_[0-9].log
	for attempt in $$$$(seq 1 $$$$(( $$(ECO_FULL_AFTER) + 1 ))); do \
	  log=$$(TOP)/logs/$(1).log; [ $$$$attempt -eq 1 ] || log=$$(TOP)/logs/$(1)_$$$$attempt.log; \
	  $$(TOP_ENV) ODB_IN=$(2).odb SDC=$(6) ECO_STEPS="$(5)" ODB_OUT=$$@ STUCK_FILE=$$(TOP)/$(1).stuck \
	  ECO_ATTEMPT=$$$$attempt ECO_FULL_AFTER=$$(ECO_FULL_AFTER) \
	  NETLIST_OUT=$$(TOP)/$(1).v DEF_OUT=$$(TOP)/$(1).def SPEF_OUT=$$(TOP)/$(1).spef \
	  $(3) $$(TOP_OPENROAD) -log $$$$log flow/top/eco.tcl && break; \
	  status=$$$$?; [ $$$$status -eq 3 ] && [ $$$$attempt -le $$(ECO_FULL_AFTER) ] || exit $$$$status; \
	done

$$(TOP)/$(1).v $$(TOP)/$(1).def $$(TOP)/$(1).spef: $$(TOP)/$(1).odb ;

endef

# The GDS of a stage after the final one, streamed from its DEF with the slice's GDS merged in
define top_gds
$$(TOP)/$(1)_gds.hash: $$(TOP)/$(1).def FORCE
	@$$(STAMP) $$@ $$(TOP)/$(1).def $$(TOP_SLICE_LEF) $$(TOP_SLICE_GDS) flow/top/gds.py

$$(TOP)/$(1).gds: $$(TOP)/$(1)_gds.hash
	klayout -zz -rd in_def=$$(TOP)/$(1).def -rd out=$$@ -rd platform=$$(PLATFORM_DIR) \
	  -rd slice_lef=$$(TOP_SLICE_LEF) -rd slice_gds=$$(TOP_SLICE_GDS) -r flow/top/gds.py \
	  > $$(TOP)/logs/$(1)_gds.log 2>&1 || { tail -20 $$(TOP)/logs/$(1)_gds.log; exit 1; }
	tail -3 $$(TOP)/logs/$(1)_gds.log
endef

TOP_ECO_SPEF_ARGS := $(if $(TOP_ECO_SPEF),SPEF_SS=$(TOP_ECO_SPEF)/ss.spef SPEF_FF=$(TOP_ECO_SPEF)/ff.spef,SPEF_SS=$(TOP)/6_final.spef SPEF_FF=$(TOP)/6_final.spef)

# One round on the final stage's extraction: the clock drivers that routing put over the limit and
# the slice balance, the functional repair and the reset removal of the shift mode. The clock
# drivers are sized before routing (flow/top/grt.tcl), so that few move here.
$(eval $(call eco_round,7_eco,$(TOP)/6_final,$(TOP_ECO_SPEF_ARGS),$(TOP_ECO_SPEF_FILES),clock repair reset,$(TOP_FUNC_SDC)))
$(eval $(call top_gds,7_eco))

# Threshold swap on the ECO's routes: drivers of the nets that routing left over the slew limit
# take the next faster flavour of the same outline, with no routing (flow/top/vt_swap.tcl).
$(TOP)/7_1_vt.hash: $(TOP)/7_eco.odb $(TOP)/7_eco.spef FORCE
	@$(STAMP) $@ $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(TOP_SLICE_VIEWS) $(TOP_FUNC_SDC) $(TOP_LIMITS_SDC) flow/top/vt_swap.tcl flow/top/outputs.tcl $(TOP_BACK)

$(TOP)/7_1_vt.odb: $(TOP)/7_1_vt.hash
	$(TOP_ENV) ODB_IN=$(TOP)/7_eco.odb SPEF_IN=$(TOP)/7_eco.spef SDC=$(TOP_FUNC_SDC) ODB_OUT=$@ \
	NETLIST_OUT=$(TOP)/7_1_vt.v DEF_OUT=$(TOP)/7_1_vt.def SPEF_OUT=$(TOP)/7_1_vt.spef \
	$(TOP_OPENROAD) -log $(TOP)/logs/7_1_vt.log flow/top/vt_swap.tcl

$(TOP)/7_1_vt.v $(TOP)/7_1_vt.def $(TOP)/7_1_vt.spef: $(TOP)/7_1_vt.odb ;

$(eval $(call top_gds,7_1_vt))

# The database that sign-off, the own checks and the hand-off read
TOP_FINAL ?= $(TOP)/7_1_vt

.PHONY: top-eco
top-eco: $(TOP_FINAL).odb $(TOP_FINAL).gds

# Lead that a reset's fall needs before an edge for the cleared pins to read 0 there, on the
# database that sign-off reads
TOP_RESET_FALL_REPORTS := $(foreach corner,ss tt ff,$(TOP)/reports/reset_fall_$(corner).txt)

$(TOP)/reports/reset_fall_%.txt: $(TOP_FINAL).odb $(TOP_FINAL).spef scripts/reset_fall.tcl $(TOP_FUNC_SDC)
	$(TOP_ENV) CORNER=$* SDC=$(TOP_FUNC_SDC) ODB_IN=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef \
	REPORT=$@ $(TOP_OPENROAD) -log $(TOP)/logs/reset_fall_$*.log scripts/reset_fall.tcl > /dev/null
	cat $@

.PHONY: top-reset-fall
top-reset-fall: $(TOP_RESET_FALL_REPORTS)

# Supply feed points for the IR check (committed as signoff/saury_top.sources.toml), on the M9
# straps of the finished grid
.PHONY: ir-sources
ir-sources: $(TOP_FINAL).odb
	ODB_IN=$< OUT=signoff/saury_top.sources.toml $(OPENROAD) -log $(TOP)/logs/ir_sources.log scripts/ir_sources.tcl

# Global route estimate against the final extraction of the same top, with each layer's share of
# the estimate for the fit (plan, "Wire RC on the global routes")
RC_OUT ?= $(TOP)/rc_correlation
RC_OPENROAD = $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) scripts/rc_correlation.tcl

.PHONY: top-rc-correlation
top-rc-correlation:
	rm -rf $(RC_OUT)
	mkdir -p $(RC_OUT)
	OUT=$(RC_OUT) TAG=ext ODB_IN=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef SDC=$(TOP_FUNC_SDC) \
	  $(RC_OPENROAD) > $(RC_OUT)/ext.log 2>&1
	python3 scripts/rc_correlation.py --endpoints $(RC_OUT) ext
	OUT=$(RC_OUT) TAG=est OTHER=$(RC_OUT)/ext PROBE=1 ODB_IN=$(TOP)/5_2_repair.odb SDC=$(TOP_FUNC_SDC) \
	  $(RC_OPENROAD) > $(RC_OUT)/est.log 2>&1
	python3 scripts/rc_correlation.py $(RC_OUT) $(TOP)/6_final.def flow/common/platform.tcl flow/top/settings.tcl \
	  | tee $(RC_OUT)/table.txt

# Cells and cell area after each stage, by where they came from
TOP_STAGES := 2_floorplan 3_place 4_cts 4_1_shift 5_1_grt 5_2_repair 6_final 7_eco 7_1_vt

.PHONY: top-cells-by-stage
top-cells-by-stage:
	openroad -python -no_splash -exit scripts/stage_cells.py $(TOP)/reports/cells_by_stage.txt \
	  $(foreach stage,$(TOP_STAGES),$(TOP)/$(stage).odb)

# Hold buffers by the stage that placed them, their mode and corner, and their path class
.PHONY: top-hold-classes
top-hold-classes:
	openroad -python -no_splash -exit scripts/hold_classes.py $(TOP)/reports/hold_classes.txt $(TOP) $(SLICE)/views
