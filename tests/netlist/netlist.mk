# ----------------------------------------------------------------------------
# netlist.mk  Scan shift and BIST simulations of the final netlist
# ----------------------------------------------------------------------------

PYTHON       ?= /usr/bin/python3
NETLIST_ODB  ?= build/flow/final.odb
SCAN_CHAINS  ?= build/flow/scan_chains.txt
NETLIST_WORK ?= build/netlist
HANDOFF_DIR  ?= build/handoff

# The database is not a prerequisite, so that these targets never start the
# flow; each script stops when its database is missing
.PHONY: scan-shift bist-netlist
scan-shift:
	$(PYTHON) tests/netlist/scan_shift.py --odb $(NETLIST_ODB) --chains $(SCAN_CHAINS) \
	    --work $(NETLIST_WORK)/scan --result $(HANDOFF_DIR)/scan_chains.txt

bist-netlist:
	$(PYTHON) tests/netlist/bist_netlist.py --odb $(NETLIST_ODB) \
	    --work $(NETLIST_WORK)/bist --result $(HANDOFF_DIR)/bist.txt
