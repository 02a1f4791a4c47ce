# ----------------------------------------------------------------------------
# reset_x.mk  Four-state reset simulation rule
# ----------------------------------------------------------------------------

# The netlist run is left out with RESET_X_ODB empty
RESET_X_ODB ?= build/flow/final.odb

.PHONY: reset-x
reset-x:
	python3 tests/reset_x/reset_x.py $(if $(strip $(RESET_X_ODB)),--odb $(RESET_X_ODB))
