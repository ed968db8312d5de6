# Project checks beside the sign-off command, included by the Makefile
# No target here has a stage of the flow as a prerequisite, so a check never
# starts a run. Each script fails on a missing input instead.

OWN_CHECKS := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 2

# The placed databases unless others are given, such as the final ones
SLICE_CHECK_ODB ?= $(SLICE)/3_place.odb
TOP_CHECK_ODB ?= $(TOP)/3_place.odb
SLICE_FINAL_ODB ?= $(or $(SLICE_FINAL),$(SLICE)/6_final).odb
TOP_FINAL_ODB ?= $(TOP_FINAL).odb

# Each routed database has its SPEF beside it. {vt} is the corner in lower case.
SLICE_CHECK_SPEF ?= $(basename $(SLICE_CHECK_ODB)).spef
TOP_CHECK_SPEF ?= $(basename $(TOP_CHECK_ODB)).spef
TOP_CHECK_SLICE_LIB ?= $(SLICE_VIEWS)/saury_slice_{vt}.lib

# Flat timing reads what a full sign-off run writes for each level. {corner}
# is SS, FF or TT, and FLAT_TOP_SPEF=none times the top without parasitics.
FLAT_SLICE_OUT ?= build/signoff/saury_slice
FLAT_TOP_OUT ?= build/signoff/saury_top
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_OUT)/parasitics/{corner}.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_OUT)/parasitics/{corner}.spef
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_JOBS ?= 2

.PHONY: xcheck scan-shift cell-shares flat-timing clock-report check-withdrawn-all slice-layout-checks \
  ir-landings own-checks check-cases

xcheck:
	scripts/xcheck.sh $(OWN_CHECKS)/xcheck

# Chains 0 to 15 pass through the slices, so the top's run reads the slice's
# netlist as well.
scan-shift:
	scripts/scan_shift.sh $(OWN_CHECKS)/scan_shift/saury_slice $(SLICE_CHECK_ODB)
	scripts/scan_shift.sh $(OWN_CHECKS)/scan_shift/saury_top $(TOP_CHECK_ODB) $(SLICE_CHECK_ODB)

cell-shares:
	scripts/cell_report.sh $(SLICE_CHECK_ODB) $(OWN_CHECKS)/cell_report/saury_slice.log
	scripts/cell_report.sh $(TOP_CHECK_ODB) $(OWN_CHECKS)/cell_report/saury_top.log

flat-timing:
	FLAT_SLICE_NETLIST='$(FLAT_SLICE_NETLIST)' FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' \
	FLAT_SLICE_SPEF='$(FLAT_SLICE_SPEF)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_CORNERS='$(FLAT_CORNERS)' FLAT_MODES='$(FLAT_MODES)' FLAT_JOBS=$(FLAT_JOBS) \
	  scripts/flat_timing.sh $(OWN_CHECKS)/flat_timing

clock-report:
	scripts/clock_report.sh $(OWN_CHECKS)/clock_report $(SLICE_CHECK_ODB) '$(SLICE_CHECK_SPEF)' $(SLICE_FUNC_SDC)
	scripts/clock_report.sh $(OWN_CHECKS)/clock_report $(TOP_CHECK_ODB) '$(TOP_CHECK_SPEF)' $(TOP_FUNC_SDC) \
	  '$(TOP_CHECK_SLICE_LIB)'

# Every netlist, database, view and report of both levels, and the sign-off
# layouts where they exist
check-withdrawn-all:
	scripts/check_withdrawn.sh $(PLATFORM_DIR) $(SLICE) $(TOP) \
	  $(wildcard $(FLAT_SLICE_OUT)/layout $(FLAT_TOP_OUT)/layout)

# Floorplan, scan and placement targets of the slice on any of its databases.
# THREADS holds the flow settings that these scripts source to two threads.
slice-layout-checks:
	mkdir -p $(OWN_CHECKS)/slice_layout
	failed=0; \
	THREADS=2 ODB_IN=$(SLICE_CHECK_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	  > $(OWN_CHECKS)/slice_layout/check_floorplan.log 2>&1 || failed=1; \
	grep -E '^(check_floorplan: |Error)' $(OWN_CHECKS)/slice_layout/check_floorplan.log || failed=1; \
	for mode in func shift; do \
	  THREADS=2 MODE=$$mode ODB_IN=$(SLICE_CHECK_ODB) $(CHECK_OPENROAD) flow/slice/check_place.tcl \
	    > $(OWN_CHECKS)/slice_layout/check_place_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(check_place: |FAIL |Error)' $(OWN_CHECKS)/slice_layout/check_place_$$mode.log || failed=1; \
	done; \
	exit $$failed

# The top's drop at its cells and at the slices' supply landings, from what the
# full sign-off run's ir check wrote (it draws each slice's power at the middle
# of the slice's M5 pin shapes)
ir-landings:
	python3 scripts/ir_landings.py $(FLAT_TOP_OUT)/ir $(SLICE_VIEWS)/saury_slice.lef signoff/saury_top.limits.toml

# The slice's IR feed points where the top's M8 straps land on its M5 straps.
# The north row (slices 0 to 3) gives the higher drop of the two landing patterns
# in the slice's ir check, 0.59% and 0.68% against 0.56% and 0.65% on VDD and VSS.
SLICE_IR_PLACEMENT ?= g_slice[0].u_slice

.PHONY: slice-ir-sources
slice-ir-sources:
	SLICE_ODB=$(SLICE_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB) PLACEMENT='$(SLICE_IR_PLACEMENT)' \
	  OUT=signoff/saury_slice.sources.toml \
	  openroad -python -no_splash -exit -threads 1 scripts/slice_ir_sources.py

# All of the above on the final databases of both levels, one line each in
# build/checks/summary.txt. Every check runs even after one has failed. The
# early checks read only the flow's databases and can run beside the top's
# sign-off; the late ones read what that sign-off run writes.
OWN_CHECKS_EARLY := slice-layout-checks cell-shares clock-report xcheck scan-shift
OWN_CHECKS_LATE := check-withdrawn-all flat-timing ir-landings

# $(1) the checks, $(2) their summary file
define run_checks
mkdir -p $(OWN_CHECKS)
: > $(2)
failed=0; \
for check in $(1); do \
  log=$(OWN_CHECKS)/$$check.log; \
  if $(MAKE) -s --no-print-directory $$check SLICE_CHECK_ODB=$(SLICE_FINAL_ODB) TOP_CHECK_ODB=$(TOP_FINAL_ODB) \
      > $$log 2>&1; then \
    result=PASS; line=$$(grep -v '^make' $$log | tail -n 1); \
  else \
    result=FAIL; failed=1; line=$$(grep -m 1 -E 'FAIL|Error' $$log || tail -n 1 $$log); \
  fi; \
  printf '%-20s %s  %s\n' $$check $$result "$$line" | tee -a $(2); \
done; \
exit $$failed
endef

.PHONY: own-checks-early own-checks-late
own-checks-early:
	rm -rf $(OWN_CHECKS)/clock_report
	$(call run_checks,$(OWN_CHECKS_EARLY),$(OWN_CHECKS)/summary_early.txt)

own-checks-late:
	rm -rf $(OWN_CHECKS)/flat_timing
	$(call run_checks,$(OWN_CHECKS_LATE),$(OWN_CHECKS)/summary_late.txt)

# Both parts in turn, or only the summary when OWN_CHECKS_DONE=1 (make signoff
# runs the parts itself)
OWN_CHECKS_DONE ?=
own-checks:
	failed=0; \
	if [ -z "$(OWN_CHECKS_DONE)" ]; then \
	  $(MAKE) --no-print-directory own-checks-early || failed=1; \
	  $(MAKE) --no-print-directory own-checks-late || failed=1; \
	fi; \
	cat $(OWN_CHECKS)/summary_early.txt $(OWN_CHECKS)/summary_late.txt > $(OWN_CHECKS)/summary.txt || failed=1; \
	awk '$$2 != "PASS" { bad = 1 } END { exit bad }' $(OWN_CHECKS)/summary.txt || failed=1; \
	[ $$(wc -l < $(OWN_CHECKS)/summary.txt) -eq $(words $(OWN_CHECKS_EARLY) $(OWN_CHECKS_LATE)) ] || failed=1; \
	for table in $(OWN_CHECKS)/flat_timing/summary.txt $(OWN_CHECKS)/clock_report/*.txt; do \
	  if [ -f $$table ]; then echo; cat $$table; fi; \
	done >> $(OWN_CHECKS)/summary.txt; \
	echo "own-checks: summary in $(OWN_CHECKS)/summary.txt"; \
	exit $$failed

# Bad inputs, each of which its check must fail on: the case passes only when
# the check exits non-zero with the message given.
CASES := $(OWN_CHECKS)/cases

define expect_failure
if $(2) > $(CASES)/$(1).log 2>&1; then \
  echo "check-cases: $(1) passed a bad input, see $(CASES)/$(1).log"; exit 1; \
fi; \
grep -m 1 -- '$(3)' $(CASES)/$(1).log | sed 's/^/check-cases: $(1) failed as it must: /' | grep . \
  || { echo "check-cases: $(1) failed without '$(3)', see $(CASES)/$(1).log"; exit 1; }
endef

check-cases:
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(call expect_failure,withdrawn,scripts/check_withdrawn.sh tests/cases/withdrawn_macro.v,names fakeram_256x128)
	PLATFORM_DIR=$(PLATFORM_DIR) ODB_OUT=$(CASES)/slvt_heavy.odb $(CHECK_OPENROAD) tests/cases/slvt_heavy.tcl \
	  > $(CASES)/slvt_heavy_db.log 2>&1
	$(call expect_failure,cell_report,scripts/cell_report.sh $(CASES)/slvt_heavy.odb $(CASES)/slvt_heavy_cells.log,over the limit)
	$(call expect_failure,flat_no_slices,FLAT_SLICE_NETLIST=$(SLICE)/6_final.v FLAT_SLICE_SPEF=$(SLICE)/6_final.spef \
	  FLAT_TOP_NETLIST=tests/cases/flat_no_slices.v FLAT_TOP_SPEF=none FLAT_CORNERS=SS FLAT_MODES=func \
	  scripts/flat_timing.sh $(CASES)/flat_no_slices,no saury_slice instance)
	$(call expect_failure,flat_partial_spef,FLAT_SLICE_NETLIST=$(SLICE)/6_final.v FLAT_SLICE_SPEF=tests/cases/slice_clock_only.spef \
	  FLAT_TOP_NETLIST=$(TOP)/1_synth.v FLAT_TOP_SPEF=none FLAT_CORNERS=SS FLAT_MODES=func \
	  scripts/flat_timing.sh $(CASES)/flat_partial_spef,have no parasitics)
	$(call expect_failure,flat_missing_spef,FLAT_SLICE_NETLIST=$(SLICE)/6_final.v FLAT_SLICE_SPEF=$(CASES)/{corner}.spef \
	  FLAT_TOP_NETLIST=$(TOP)/1_synth.v FLAT_TOP_SPEF=none scripts/flat_timing.sh $(CASES)/flat_missing_spef,missing)
	awk -f tests/cases/slice_port_cut.awk $(subst {corner},SS,$(FLAT_SLICE_SPEF)) > $(CASES)/slice_port_cut_SS.spef
	$(call expect_failure,flat_port_cut,FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$(CASES)/slice_port_cut_{corner}.spef FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CORNERS=SS FLAT_MODES=func \
	  scripts/flat_timing.sh $(CASES)/flat_port_cut,partially unannotated)
	$(call expect_failure,flat_violated,FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CORNERS=SS FLAT_MODES=func \
	  FLAT_SDC_DIR=tests/cases/flat_tight scripts/flat_timing.sh $(CASES)/flat_violated,setup or hold violated)
	$(call expect_failure,clock_ideal,CLOCK_CORNERS=SS scripts/clock_report.sh $(CASES)/clock_ideal $(SLICE_FINAL_ODB) \
	  $(basename $(SLICE_FINAL_ODB)).spef tests/cases/clock_ideal.sdc,is not propagated)
	$(call expect_failure,clock_network_slew,CLOCK_CORNERS=TT CLOCK_SLEW_LIMIT=20 scripts/clock_report.sh $(CASES)/clock_network_slew \
	  $(SLICE_FINAL_ODB) $(basename $(SLICE_FINAL_ODB)).spef $(SLICE_FUNC_SDC),clock network pins of saury_slice over 20)
	sed 's/"1ps"/"1ns"/' $(subst {vt},ss,$(TOP_CHECK_SLICE_LIB)) > $(CASES)/slice_view_ns_ss.lib
	$(call expect_failure,clock_view_unit,CLOCK_CORNERS=SS scripts/clock_report.sh $(CASES)/clock_view_unit \
	  $(TOP_FINAL_ODB) $(basename $(TOP_FINAL_ODB)).spef $(TOP_FUNC_SDC) $(CASES)/slice_view_ns_{vt}.lib,does not give time in ps)
	$(call expect_failure,clock_placed,scripts/clock_report.sh $(CASES)/clock_placed $(SLICE)/3_place.odb \
	  $(SLICE)/3_place.spef $(SLICE_FUNC_SDC),missing)
	$(call expect_failure,scan_fork,python3 scripts/scan_shift.py saury_slice $(CASES) tests/cases/scan_fork.v,scan paths leave)
	$(call expect_failure,floorplan_unstitched,THREADS=2 ODB_IN=$(SLICE)/2_floorplan.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl,check_floorplan: FAIL)
	$(call expect_failure,xcheck_timeout,XCHECK_TIMEOUT=0.05 scripts/xcheck.sh $(CASES)/xcheck,took over\|time-out)
	$(call expect_failure,ir_landings,python3 scripts/ir_landings.py tests/cases/ir_landings tests/cases/ir_landings/slice.lef \
	  signoff/saury_top.limits.toml,at most)
	PLATFORM_DIR=$(PLATFORM_DIR) ODB_OUT=$(CASES)/no_clock_gate.odb $(CHECK_OPENROAD) tests/cases/no_clock_gate.tcl \
	  > $(CASES)/no_clock_gate_db.log 2>&1
	$(call expect_failure,scan_no_clock_gate,scripts/scan_shift.sh $(CASES)/no_clock_gate $(CASES)/no_clock_gate.odb,no clock gate)
	ODB_IN=$(TOP)/2_floorplan.odb ODB_OUT=$(CASES)/slice_ir_no_stack.odb $(CHECK_OPENROAD) tests/cases/slice_ir_no_stack.tcl \
	  > $(CASES)/slice_ir_no_stack_db.log 2>&1
	$(call expect_failure,slice_ir_no_stack,SLICE_ODB=$(SLICE_FINAL_ODB) TOP_ODB=$(CASES)/slice_ir_no_stack.odb \
	  PLACEMENT='g_slice[0].u_slice' OUT=$(CASES)/slice_ir_no_stack.toml \
	  openroad -python -no_splash -exit -threads 1 scripts/slice_ir_sources.py,of them with a via stack)
	$(call expect_failure,rail_array_missing,ODB_IN=$(TOP)/2_floorplan.odb ODB_OUT=$(CASES)/rail_array_missing.odb \
	  $(CHECK_OPENROAD) tests/cases/rail_array_missing.tcl,without their M1-M2 array)
	$(call expect_failure,place_unconstrained,THREADS=2 MODE=func ODB_IN=$(SLICE)/3_place.odb SDC=tests/cases/place_unconstrained.sdc \
	  $(CHECK_OPENROAD) flow/slice/check_place.tcl,FAIL timing: check_setup found unconstrained)
	$(call expect_failure,place_unmatched,THREADS=2 MODE=func ODB_IN=$(SLICE)/3_place.odb SDC=tests/cases/place_unmatched.sdc \
	  $(CHECK_OPENROAD) flow/slice/check_place.tcl,FAIL sdc: get_ports req_last matches nothing)
	ODB_IN=$(SLICE)/3_place.odb ODB_OUT=$(CASES)/place_macro_illegal.odb $(CHECK_OPENROAD) tests/cases/place_macro_illegal.tcl \
	  > $(CASES)/place_macro_illegal_db.log 2>&1
	$(call expect_failure,place_macro_illegal,THREADS=2 MODE=func ODB_IN=$(CASES)/place_macro_illegal.odb \
	  $(CHECK_OPENROAD) flow/slice/check_place.tcl,FAIL macro: u_cache.u_tag_high.u_macro overlaps)
	ODB_IN=$(SLICE)/3_place.odb ODB_OUT=$(CASES)/place_macro_off_grid.odb $(CHECK_OPENROAD) tests/cases/place_macro_off_grid.tcl \
	  > $(CASES)/place_macro_off_grid_db.log 2>&1
	$(call expect_failure,place_macro_off_grid,THREADS=2 MODE=func ODB_IN=$(CASES)/place_macro_off_grid.odb \
	  $(CHECK_OPENROAD) flow/slice/check_place.tcl,FAIL macro: u_cache.u_tag_low.u_macro is off the macro grid)
	ODB_IN=$(SLICE)/3_place.odb ODB_OUT=$(CASES)/place_supply_open.odb $(CHECK_OPENROAD) tests/cases/place_supply_open.tcl \
	  > $(CASES)/place_supply_open_db.log 2>&1
	$(call expect_failure,place_supply_open,THREADS=2 MODE=func ODB_IN=$(CASES)/place_supply_open.odb \
	  $(CHECK_OPENROAD) flow/slice/check_place.tcl,FAIL supply: .*/VDD is not on a POWER net)
	$(call expect_failure,reset_fall_tied,$(TOP_ENV) CORNER=ss SDC=tests/cases/reset_fall_tied.sdc ODB_IN=$(TOP_FINAL).odb \
	  SPEF=$(TOP_FINAL).spef REPORT=$(CASES)/reset_fall_tied.txt $(CHECK_OPENROAD) scripts/reset_fall.tcl,no path from the fall of rst_n)
	echo "check-cases: every check failed on its bad input"

# Pictures of the routed top, its signal routing and its clock trees, from
# TOP_PICTURE_ODB into PICTURE_OUT
TOP_PICTURE_ODB ?= $(TOP_FINAL_ODB)
PICTURE_OUT ?= runs/images
PICTURE_BOXES ?= $(OWN_CHECKS)/pictures
PICTURE_STAGE = $(notdir $(basename $(TOP_PICTURE_ODB)))

.PHONY: top-pictures
top-pictures:
	mkdir -p $(PICTURE_BOXES) $(PICTURE_OUT)
	rm -f $(PICTURE_BOXES)/top_signals.boxes $(PICTURE_BOXES)/top_clock.boxes
	ODB_IN=$(TOP_PICTURE_ODB) BOXES_DIR=$(PICTURE_BOXES) $(CHECK_OPENROAD) -python scripts/picture_boxes.py
	$(PYTHON_EXE) scripts/picture_png.py signals $(PICTURE_BOXES)/top_signals.boxes \
	  $(PICTURE_OUT)/top_routed_signals.png 1600 'saury_top $(PICTURE_STAGE), signal routing and standard cells'
	$(PYTHON_EXE) scripts/picture_png.py clock $(PICTURE_BOXES)/top_clock.boxes \
	  $(PICTURE_OUT)/top_clock_tree.png 1600 'saury_top $(PICTURE_STAGE), clock trees of clk and hclk'
