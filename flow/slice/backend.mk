# saury_slice clock tree, routing, final views and ECO

$(SLICE)/4_cts.hash: $(SLICE)/3_place.odb FORCE
	@$(STAMP) $@ $(SLICE)/3_place.odb $(SLICE_FUNC_SDC) flow/slice/cts.tcl $(OPENROAD_COMMON)

$(SLICE)/4_cts.odb: $(SLICE)/4_cts.hash
	ODB_IN=$(SLICE)/3_place.odb SDC=$(SLICE_FUNC_SDC) ODB_OUT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/4_cts.log flow/slice/cts.tcl

$(SLICE)/5_1_grt.hash: $(SLICE)/4_cts.odb FORCE
	@$(STAMP) $@ $(SLICE)/4_cts.odb $(SLICE_FUNC_SDC) flow/slice/grt.tcl $(OPENROAD_COMMON)

$(SLICE)/5_1_grt.odb: $(SLICE)/5_1_grt.hash
	ODB_IN=$(SLICE)/4_cts.odb SDC=$(SLICE_FUNC_SDC) ODB_OUT=$@ REPORTS=$(SLICE)/reports \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/5_1_grt.log flow/slice/grt.tcl

$(SLICE)/5_route.hash: $(SLICE)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(SLICE)/5_1_grt.odb flow/slice/route.tcl $(OPENROAD_COMMON)

$(SLICE)/5_route.odb: $(SLICE)/5_route.hash
	ODB_IN=$(SLICE)/5_1_grt.odb ODB_OUT=$@ REPORTS=$(SLICE)/reports \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/5_2_route.log flow/slice/route.tcl

$(SLICE)/6_final.hash: $(SLICE)/5_route.odb FORCE
	@$(STAMP) $@ $(SLICE)/5_route.odb $(SLICE_FUNC_SDC) flow/slice/finish.tcl flow/slice/gds.py $(OPENROAD_COMMON)

# The netlist and DEF come from the same session as the database, and the GDS
# is streamed from that DEF.
$(SLICE)/6_final.odb: $(SLICE)/6_final.hash
	ODB_IN=$(SLICE)/5_route.odb SDC=$(SLICE_FUNC_SDC) ODB_OUT=$@ \
	NETLIST_OUT=$(SLICE)/6_final.v DEF_OUT=$(SLICE)/6_final.def \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/6_final.log flow/slice/finish.tcl

$(SLICE)/6_final.v $(SLICE)/6_final.def: $(SLICE)/6_final.odb ;

$(SLICE)/6_final.gds: $(SLICE)/6_final.def
	klayout -zz -rd in_def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -r flow/slice/gds.py \
	  > $(SLICE)/logs/6_gds.log 2>&1 || { tail -20 $(SLICE)/logs/6_gds.log; exit 1; }
	tail -3 $(SLICE)/logs/6_gds.log

$(SLICE)/6_final.spef: $(SLICE)/6_final.odb ;

$(SLICE)/7_eco.hash: $(SLICE)/6_final.odb FORCE
	@$(STAMP) $@ $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE_FUNC_SDC) flow/slice/eco.tcl $(OPENROAD_COMMON)

# The ECO starts from the extraction of the routed slice and writes the final
# database, netlist, DEF and parasitics.
$(SLICE)/7_eco.odb: $(SLICE)/7_eco.hash
	ODB_IN=$(SLICE)/6_final.odb SDC=$(SLICE_FUNC_SDC) ODB_OUT=$@ REPORTS=$(SLICE)/reports \
	SPEF_SS=$(SLICE)/6_final.spef SPEF_FF=$(SLICE)/6_final.spef \
	NETLIST_OUT=$(SLICE)/7_eco.v DEF_OUT=$(SLICE)/7_eco.def \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/7_eco.log flow/slice/eco.tcl

$(SLICE)/7_eco.v $(SLICE)/7_eco.def $(SLICE)/7_eco.spef: $(SLICE)/7_eco.odb ;

$(SLICE)/7_eco.gds: $(SLICE)/7_eco.def
	klayout -zz -rd in_def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -r flow/slice/gds.py \
	  > $(SLICE)/logs/7_gds.log 2>&1 || { tail -20 $(SLICE)/logs/7_gds.log; exit 1; }
	tail -3 $(SLICE)/logs/7_gds.log

# Routed timing, one session for each corner and mode, on the final database
SLICE_CORNER_REPORTS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(SLICE)/reports/final_$(mode)_$(corner).txt))

$(SLICE)/reports/final_%.txt: $(SLICE_FINAL).odb $(SLICE_FINAL).spef flow/slice/report_corner.tcl
	ODB_IN=$(SLICE_FINAL).odb SPEF=$(SLICE_FINAL).spef REPORT=$@ \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/report_$*.log flow/slice/report_corner.tcl

.PHONY: slice-reports
slice-reports: $(SLICE_CORNER_REPORTS)
	grep -h "^slack\|^violating" $^

.PHONY: slice-cts slice-grt slice-route slice-final slice-eco
slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_route.odb
slice-final: $(SLICE)/6_final.odb $(SLICE)/6_final.v $(SLICE)/6_final.gds
slice-eco: $(SLICE)/7_eco.odb $(SLICE)/7_eco.v $(SLICE)/7_eco.gds
