# Continuous integration: the README's test command is `make ci`

CI_OUT := build/signoff
CI_CORES ?= 5

.PHONY: ci ci-model ci-slice-function ci-top-function ci-physical

ci-model:
	python3 model/test_ref.py
	python3 model/test_set_spread.py

# lock, design, bench, coverage and mutants at both levels
ci-slice-function:
	signoff lock
	signoff run signoff/saury_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_slice

ci-top-function:
	signoff run signoff/saury_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_top

# slice through global placement with its checks, then both levels' constraints
ci-physical:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory slice-views top-synth
	signoff run signoff/saury_slice.toml --early $(SLICE)/3_place.odb --out $(CI_OUT)/early_slice
	signoff run signoff/saury_top.toml --early build/saury_top/1_synth.v --out $(CI_OUT)/early_top

ci: ci-model xcheck
	$(MAKE) --no-print-directory -j 3 ci-slice-function ci-top-function ci-physical
	@echo "ci: passed"
