# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
PYTHON         ?= /usr/bin/python3
CONFIG         := signoff/mildura_ldec.toml
SIGNOFF_JOBS   ?= 8

# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS  ?=

export TMPDIR ?= /tmp

.DEFAULT_GOAL := ci

-include flow/flow.mk
-include flow/backend.mk
-include tests/netlist/netlist.mk
-include tests/reset_x/reset_x.mk
-include tests/targets/targets.mk
-include tests/tap/tap.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/vt.mk
-include flow/vt_checks.mk
-include flow/hold_buffers.mk

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

.PHONY: model-test cases cases-check
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: lock bench
lock:
	signoff lock

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash tests/ci.sh

# ----------------------------------------------------------------------------
# Full sign-off: the flow to GDS, the signoff command, then the own checks
# ----------------------------------------------------------------------------

.PHONY: signoff own-checks
own-checks:
	status=0; \
	for check in scan-shift bist-netlist reset-x targets check-targets-final; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Release 1.0 is signed off while the ECO and the swap are built on its
# database.  The sign-off runs of the ECO and the swap then follow one another,
# since a --record run rewrites runs/signoff.csv; the ECO's own checks run
# beside the swap's sign-off.
.PHONY: release-signoff
release-signoff:
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mildura_ldec || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The ECO's sources are patched first, since its synthesis names the patched
# files, which make finds only once they exist
signoff: backend
	status=0; \
	$(MAKE) --no-print-directory eco-src || status=1; \
	$(MAKE) --no-print-directory -j3 release-signoff vt || status=1; \
	$(MAKE) --no-print-directory eco-signoff-run || status=1; \
	$(MAKE) --no-print-directory -j2 eco-own-checks vt-signoff-run || status=1; \
	$(MAKE) --no-print-directory vt-own-checks || status=1; \
	exit $$status
