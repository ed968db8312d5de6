# Full sign-off: both levels from RTL to GDS, the sign-off command at each
# level, the project's own checks and the hand-off views. The slice runs first, because the
# top's levels check reads the slice's run.

SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-slice signoff-top

signoff-slice: slice-final slice-views slice-reports
	signoff run signoff/saury_slice.toml -j $(SIGNOFF_CORES)

signoff-top: top-final top-eco top-timing
	signoff run signoff/saury_top.toml -j $(SIGNOFF_CORES)

# Each level's verdict is kept, so that a failing slice still lets the top
# and the own checks run, and make fails at the end.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
