# ----------------------------------------------------------------------------
# eco.mk  Functional ECO on the routed release database
# ----------------------------------------------------------------------------

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(FLOW_RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv tests/tap/*.sv tests/netlist/*.sv \
                                              tests/netlist/*.py tests/netlist/models/*.v))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Sources are copied and patched afresh whenever a source or a patch changes,
# so a patch that no longer applies stops the stage
.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

$(ECO_BUILD)/src.stamp: $(ECO_COPIED) $(ECO_PATCHES) flow/eco.mk FORCE
	$(flow_stamp)

$(ECO_SRC)/.applied: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_RTL := $(addprefix $(ECO_SRC)/,$(FLOW_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/.applied $(ECO_RTL) flow/synth.tcl flow/common.tcl $(FLOW_BUILD)/synth_parameters.txt FORCE
	$(flow_stamp)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp | $(FLOW_LIBS)
	@echo "eco: synth"
	@start=$$(date +%s); \
	SYNTH_TOP=mildura_ldec SYNTH_FILES="$(ECO_RTL)" SYNTH_NETLIST=$@.tmp \
	SYNTH_REPORT=$(ECO_BUILD)/synth_stat.txt SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(YOSYS) -l $(ECO_BUILD)/synth.log -c flow/synth.tcl && mv $@.tmp $@; \
	status=$$?; echo "eco: synth took $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Cone edits, placement, routing and finishing
# ----------------------------------------------------------------------------

# The mask bits of BIST_CTRL are the registers whose next state changed
ECO_REGISTERS := u_tap\.bist_control\[([1-9]|10)\]\$$.*

.PHONY: eco eco-place eco-route eco-finish eco-gds eco-links
eco: eco-gds eco-links

# The hand-off reads cell views and the chain list beside the database; the
# ECO keeps both from the release build
eco-links:
	@mkdir -p $(ECO_BUILD)
	for item in lib lib_fast lib_typical scan_chains.txt; do ln -sfn ../flow/$$item $(ECO_BUILD)/$$item; done
eco-place: $(ECO_BUILD)/place.odb
eco-route: $(ECO_BUILD)/route.odb
eco-finish: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/cone.stamp: $(ECO_BUILD)/synth.v flow/eco_cone.py FORCE
	$(flow_stamp)

$(ECO_BUILD)/cone.tcl: $(ECO_BUILD)/cone.stamp
	$(PYTHON) flow/eco_cone.py $(ECO_BUILD)/synth.v $@.tmp --register '$(ECO_REGISTERS)' && mv $@.tmp $@

$(ECO_BUILD)/place.stamp: $(FLOW_BUILD)/final.odb $(ECO_BUILD)/cone.tcl flow/eco_place.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(ECO_BUILD)/place.odb: $(ECO_BUILD)/place.stamp
	@echo "eco: place"
	@start=$$(date +%s); \
	$(BACKEND_OPENROAD) -log $(ECO_BUILD)/place.log flow/eco_place.tcl; \
	status=$$?; echo "eco: place took $$(( $$(date +%s) - start )) s"; exit $$status

# Two routing methods.  held (the default): every release wire is held and
# only the changed nets and their neighbours are routed, in passes that the
# router's checker ends (flow/eco_route.py); the release margins stay.  full:
# every signal wire is removed and all nets are routed again from the guides
# (flow/eco_route.tcl, signed off in run 10; setup at SS fell by about 9 ps).
# The stamp names the script, so a change of method reroutes.
ECO_ROUTE ?= held
ifeq ($(ECO_ROUTE),held)
ECO_ROUTE_SCRIPT  := flow/eco_route.py
ECO_ROUTE_COMMAND  = $(PYTHON) flow/eco_route.py --threads $(BACKEND_THREADS) $(ECO_BUILD) > $(ECO_BUILD)/route.log 2>&1
else ifeq ($(ECO_ROUTE),full)
ECO_ROUTE_SCRIPT  := flow/eco_route.tcl
ECO_ROUTE_COMMAND  = $(BACKEND_OPENROAD) -log $(ECO_BUILD)/route.log flow/eco_route.tcl > /dev/null
else
$(error ECO_ROUTE is full or held, not $(ECO_ROUTE))
endif

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/place.odb $(ECO_ROUTE_SCRIPT) $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.stamp
	@echo "eco: route ($(ECO_ROUTE))"
	@start=$$(date +%s); \
	$(ECO_ROUTE_COMMAND); \
	status=$$?; grep -h "^eco" $(ECO_BUILD)/route.log | grep -v "^eco_route: cleared"; \
	echo "eco: route took $$(( $$(date +%s) - start )) s"; exit $$status

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/route.odb flow/eco_finish.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@echo "eco: finish"
	@start=$$(date +%s); \
	$(BACKEND_OPENROAD) -log $(ECO_BUILD)/finish.log flow/eco_finish.tcl; \
	status=$$?; echo "eco: finish took $$(( $$(date +%s) - start )) s"; exit $$status

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.odb flow/stream_gds.py FORCE
	$(flow_stamp)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	@echo "eco: gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform_dir=$(FLOW_HOME)/platforms/asap7 \
	    -rd in_def=$(ECO_BUILD)/final.def -rd design_name=mildura_ldec -rd out_file=$(basename $@).partial.gds \
	    > $(ECO_BUILD)/gds.log 2>&1 && mv $(basename $@).partial.gds $@; \
	status=$$?; tail -3 $(ECO_BUILD)/gds.log; echo "eco: gds took $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ----------------------------------------------------------------------------

ECO_CONFIG := signoff/mildura_ldec_eco.toml

.PHONY: eco-signoff eco-own-checks eco-scan-shift eco-bist-netlist eco-reset-x eco-targets eco-check-targets eco-tap-unit
# The netlist scripts work from their own root, build/eco/src, so every path
# they take is absolute
eco-scan-shift:
	$(PYTHON) $(ECO_SRC)/tests/netlist/scan_shift.py --odb $(abspath $(ECO_BUILD)/final.odb) \
	    --chains $(abspath $(FLOW_BUILD)/scan_chains.txt) --work $(abspath $(ECO_BUILD)/netlist/scan) \
	    --result $(abspath $(HANDOFF_DIR)/scan_chains.txt)

eco-bist-netlist:
	$(PYTHON) $(ECO_SRC)/tests/netlist/bist_netlist.py --odb $(abspath $(ECO_BUILD)/final.odb) \
	    --work $(abspath $(ECO_BUILD)/netlist/bist) --result $(abspath $(HANDOFF_DIR)/bist.txt)

eco-reset-x:
	python3 tests/reset_x/reset_x.py --rtl-root $(ECO_SRC) --odb $(ECO_BUILD)/final.odb --work $(ECO_BUILD)/checks/reset_x

# Utilization is judged at the release floorplan, which the ECO keeps
eco-targets:
	openroad -python -no_splash -exit tests/targets/targets.py --odb $(ECO_BUILD)/final.odb \
	    --floorplan $(FLOW_BUILD)/floorplan.odb --spef $(ECO_BUILD)/final.spef

eco-check-targets:
	$(OPENROAD_PYTHON) flow/check_targets.py $(FLOW_BUILD)/floorplan.odb $(ECO_BUILD)/final.odb

eco-tap-unit: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory tap-unit TAP_BUILD=$(ECO_BUILD)/tap TAP_RTL=$(ECO_SRC)/rtl/tap_controller.sv \
	    TAP_TB=$(ECO_SRC)/tests/tap/tap_tb.sv

eco-own-checks:
	status=0; \
	for check in eco-scan-shift eco-bist-netlist eco-reset-x eco-targets eco-check-targets eco-tap-unit; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

eco-signoff: eco
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mildura_ldec_eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status
