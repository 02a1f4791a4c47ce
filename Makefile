# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
PYTHON         ?= /usr/bin/python3
CONFIG         := signoff/mildura_ldec.toml
SIGNOFF_JOBS   ?= 8

export TMPDIR ?= /tmp

.DEFAULT_GOAL := ci

-include flow/flow.mk
-include flow/backend.mk
-include tests/netlist/netlist.mk
-include tests/reset_x/reset_x.mk
-include tests/targets/targets.mk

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
