# ----------------------------------------------------------------------------
# targets.mk  Target figures rule
# ----------------------------------------------------------------------------

# Parasitics come from the SPEF beside the database when there is one, else from placement
TARGETS_ODB  ?= build/flow/final.odb
TARGETS_SPEF ?= $(wildcard $(TARGETS_ODB:.odb=.spef))

.PHONY: targets
targets:
	openroad -python -no_splash -exit tests/targets/targets.py --odb $(TARGETS_ODB) \
	    $(if $(strip $(TARGETS_SPEF)),--spef $(TARGETS_SPEF))
