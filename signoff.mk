# Full sign-off: both levels from RTL to GDS, the sign-off command at each
# level, the project's own checks and the hand-off views. The slice's run goes
# beside the top's flow once the slice's views exist, and it ends before the
# top's run, whose levels check reads it. The own checks that read only the
# databases go beside the top's run, and those that read its output after it.

SIGNOFF_SLICE_CORES ?= 3
SIGNOFF_TOP_CORES ?= 12

.PHONY: signoff signoff-slice signoff-top

signoff-slice: slice-final slice-views slice-reports
	signoff run signoff/saury_slice.toml -j $(SIGNOFF_SLICE_CORES)

signoff-top: top-final top-eco top-timing
	signoff run signoff/saury_top.toml -j $(SIGNOFF_TOP_CORES)

# Each verdict is kept, so that a failing level still lets the rest run, and
# make fails at the end.
SIGNOFF_SLICE_LOG := build/signoff_slice.log
OWN_CHECKS_EARLY_LOG := build/own_checks_early.log

signoff:
	status=0; \
	$(MAKE) --no-print-directory slice-final slice-views slice-reports || status=1; \
	{ $(MAKE) --no-print-directory signoff-slice > $(SIGNOFF_SLICE_LOG) 2>&1; echo $$? > $(SIGNOFF_SLICE_LOG).rc; } & \
	$(MAKE) --no-print-directory top-final top-eco top-timing || status=1; \
	wait; \
	tail -5 $(SIGNOFF_SLICE_LOG); \
	[ "$$(cat $(SIGNOFF_SLICE_LOG).rc)" = 0 ] || status=1; \
	{ $(MAKE) --no-print-directory own-checks-early > $(OWN_CHECKS_EARLY_LOG) 2>&1; echo $$? > $(OWN_CHECKS_EARLY_LOG).rc; } & \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	wait; \
	cat $(OWN_CHECKS_EARLY_LOG); \
	[ "$$(cat $(OWN_CHECKS_EARLY_LOG).rc)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory own-checks-late || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_DONE=1 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
