# ----------------------------------------------------------------------------
# vt_checks.mk  Sign-off and own checks of the swap database
# ----------------------------------------------------------------------------

VT_BUILD       ?= build/vt
VT_CONFIG      := signoff/mildura_ldec_vt.toml
VT_SIGNOFF_DIR := build/signoff/mildura_ldec_vt

# The build folder whose final database the checks read; the hand-off sets it
VT_CHECKED     ?= $(VT_BUILD)
VT_ODB          = $(VT_CHECKED)/final.odb

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: vt-signoff vt-own-checks vt-scan-shift vt-bist-netlist vt-reset-x vt-targets vt-check-targets vt-swaps

# The swap keeps the ECO's function, so the netlist scripts run from the
# patched sources of the ECO, with every path absolute
vt-scan-shift:
	$(PYTHON) $(ECO_SRC)/tests/netlist/scan_shift.py --odb $(abspath $(VT_ODB)) \
	    --chains $(abspath $(VT_CHECKED)/scan_chains.txt) --work $(abspath $(VT_CHECKED)/netlist/scan) \
	    --result $(abspath $(HANDOFF_DIR)/scan_chains.txt)

vt-bist-netlist:
	$(PYTHON) $(ECO_SRC)/tests/netlist/bist_netlist.py --odb $(abspath $(VT_ODB)) \
	    --work $(abspath $(VT_CHECKED)/netlist/bist) --result $(abspath $(HANDOFF_DIR)/bist.txt)

vt-reset-x:
	python3 tests/reset_x/reset_x.py --rtl-root $(ECO_SRC) --odb $(VT_ODB) --work $(VT_CHECKED)/checks/reset_x

# Utilization is judged at the release floorplan; leakage takes the workload
# activity of this configuration's own sign-off run, and the endpoints near
# the setup guard are counted on the ECO database too
vt-targets:
	openroad -python -no_splash -exit tests/targets/targets.py --odb $(VT_ODB) \
	    --floorplan $(FLOW_BUILD)/floorplan.odb --spef $(VT_CHECKED)/final.spef \
	    --reports '$(VT_SIGNOFF_DIR)/report.json' --vt-start $(ECO_BUILD)/final.odb \
	    --activity $(VT_SIGNOFF_DIR)/activity/activity.tcl

vt-check-targets:
	$(OPENROAD_PYTHON) flow/check_targets.py $(FLOW_BUILD)/floorplan.odb $(VT_ODB)

# Every swap is a resize to the frozen check, and no cell may move
vt-swaps:
	openroad -python -no_init -no_splash -threads 1 -exit tests/targets/vt_swaps.py --start $(ECO_BUILD)/final.odb \
	    --odb $(VT_ODB) --changes $(VT_CHECKED)/vt_changes.txt --report $(VT_SIGNOFF_DIR)/report.json

vt-own-checks:
	status=0; \
	for check in vt-scan-shift vt-bist-netlist vt-reset-x vt-targets vt-check-targets vt-swaps; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: vt-signoff-run
vt-signoff-run: vt
	signoff run $(VT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(VT_SIGNOFF_DIR)

vt-signoff: vt
	status=0; \
	$(MAKE) --no-print-directory vt-signoff-run || status=1; \
	$(MAKE) --no-print-directory vt-own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO sign-off run alone, for the full sign-off's schedule
# ----------------------------------------------------------------------------

.PHONY: eco-signoff-run
eco-signoff-run: eco
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mildura_ldec_eco
