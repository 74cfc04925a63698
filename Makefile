# periwinkle-iac build

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF_CORES ?= 8
SIGNOFF := signoff run -j $(SIGNOFF_CORES)

.PHONY: ci bench mutants coverage model model-test four-state spread-pairs signoff

# A plain make builds both levels to GDS, signs them off and writes the hand-off views
.DEFAULT_GOAL := signoff

-include flow/flow.mk
-include scripts/own.mk
-include scripts/handoff.mk

# Continuous integration
# The function checks and the slice flow are independent, so CI runs them side by side (make -j2),
# the two longest first.
ci: slice-place mutants model-test bench coverage spread-pairs four-state early check-floorplan

# Reference model
model-test:
	python3 -m pytest -q model

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Testbench on the RTL
bench:
	$(SIGNOFF) signoff/iac_top.toml --only lock,design,bench --out build/signoff/ci_top
	$(SIGNOFF) signoff/iac_slice.toml --only lock,design --out build/signoff/ci_slice

mutants:
	$(SIGNOFF) signoff/iac_top.toml --only mutants --out build/signoff/ci_mutants

coverage:
	$(SIGNOFF) signoff/iac_top.toml --only coverage --out build/signoff/ci_coverage

# Rotating-pair spread runs, outside the sign-off's bench list, whose runs must stay short
spread-pairs:
	scripts/spread_pairs.sh build/spread_pairs "$(SPREAD_PAIRS_SEEDS)"

SPREAD_PAIRS_SEEDS ?= 1 2 3 4

# Four-state reset check in Icarus
four-state:
	scripts/four_state.sh build/four_state

# Own sign-off scripts: SLVT share, cells over all levels, top channels
# Every script runs even after one fails, and the target fails if any did.
OWN_STAGE ?= 3_place
own_slice_odb := build/iac_slice/$(OWN_STAGE).odb
own_top_odb := build/iac_top/$(OWN_STAGE).odb
own_openroad := $(OPENROAD) -no_init -no_splash -exit -threads 1

.PHONY: own-checks
own-checks:
	@status=0; \
	ODB=$(own_slice_odb) $(own_openroad) scripts/check_slvt.tcl || status=1; \
	ODB=$(own_top_odb) $(own_openroad) scripts/check_slvt.tcl || status=1; \
	SLICE_ODB=$(own_slice_odb) TOP_ODB=$(own_top_odb) $(own_openroad) scripts/check_cells.tcl || status=1; \
	ODB=$(own_top_odb) $(own_openroad) scripts/check_channels.tcl || status=1; \
	exit $$status

# Full sign-off
# Every level is built to GDS with its hand-off views, then judged by the sign-off command and the
# project's own scripts. Every step runs even after one fails, and the target fails if any did.
# The steps overlap where their inputs allow: the top synthesizes while the slice is built, and the slice's
# sign-off runs beside the top's build on SIGNOFF_SIDE_CORES cores. The own scripts run after the top's
# sign-off, one after another: beside it, the top's scan shift (about 17 GB to compile) and then the two
# flat-timing sessions (about 10 GB each) ran the machine out of memory, and the kernel stopped the scan
# shift in run make_signoff_1 and the top's sign-off in run make_signoff_5. The IR drop over the levels
# and the hand-off read both sign-off runs, so they come last. Give THREADS and SIGNOFF_CORES so that
# THREADS + SIGNOFF_SIDE_CORES and SIGNOFF_CORES fit the cores.
# SIGNOFF_RECORD=1 has both sign-off runs write their figures to runs/signoff.csv (signoff run --record), for
# the run that the record is to follow; the record check then has nothing to compare in that run.
SIGNOFF_OUT := build/signoff
SIGNOFF_SIDE_CORES ?= 3
SIGNOFF_RECORD ?=
signoff_record := $(if $(SIGNOFF_RECORD),--record)
.PHONY: signoff-slice signoff-top
signoff-slice: slice-views
	$(SIGNOFF) $(signoff_record) signoff/iac_slice.toml --out $(SIGNOFF_OUT)/iac_slice

signoff-top: top-views
	$(SIGNOFF) $(signoff_record) signoff/iac_top.toml --out $(SIGNOFF_OUT)/iac_top

# The own scripts of the full sign-off, one after another
.PHONY: own-scripts
own-scripts:
	@status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-ports-func || status=1; \
	$(MAKE) scan-shift || status=1; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) -k -j2 slice-views top-synth || status=1; \
	$(MAKE) -k -j2 signoff-slice top-views SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-scripts OWN_STAGE=6_final || status=1; \
	$(MAKE) ir-levels || status=1; \
	$(MAKE) handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status
