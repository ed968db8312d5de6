# Continuous integration: the README's test command is `make ci`

CI_OUT := build/signoff
CI_CORES ?= 5

.PHONY: ci ci-model ci-slice-function ci-top-function ci-physical ci-placed-views

ci-model:
	python3 model/test_ref.py
	python3 model/test_set_spread.py

# lock, design, bench, coverage and mutants at both levels
ci-slice-function:
	signoff lock
	signoff run signoff/saury_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_slice

ci-top-function:
	signoff run signoff/saury_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_top

# Views of the placed slice, so that the top's early run times the paths
# through the slices without routing them
CI_VIEWS := $(SLICE)/placed_views

ci-placed-views: $(SLICE)/3_place.odb
	mkdir -p $(CI_VIEWS)
	ODB_IN=$< LEF_OUT=$(CI_VIEWS)/saury_slice.lef VIEW=lef \
	$(SLICE_OPENROAD) -log $(SLICE)/logs/placed_views_lef.log flow/slice/views.tcl
	for view in ss tt ff; do \
	  ODB_IN=$< SDC=$(SLICE_FUNC_SDC) SPEF= LIB_OUT=$(CI_VIEWS)/saury_slice_$$view.lib VIEW=$$view \
	  $(SLICE_OPENROAD) -log $(SLICE)/logs/placed_views_$$view.log flow/slice/views.tcl || exit 1; \
	done

# slice through global placement with its checks, then both levels' constraints
ci-physical:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-placed-views top-synth
	signoff run signoff/saury_slice.toml --early $(SLICE)/3_place.odb --out $(CI_OUT)/early_slice
	signoff run signoff/saury_top.toml --early build/saury_top/1_synth.v -D slice_views=$(CI_VIEWS) \
	  --out $(CI_OUT)/early_top

ci: ci-model xcheck
	$(MAKE) --no-print-directory -j 3 ci-slice-function ci-top-function ci-physical
	@echo "ci: passed"
