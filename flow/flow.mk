# ----------------------------------------------------------------------------
# flow.mk  Make rules of the implementation stages
# ----------------------------------------------------------------------------

FLOW_BUILD   := build/flow
FLOW_THREADS := 8
FLOW_LIBS    := $(FLOW_BUILD)/lib/.unpacked
KIT_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

OPENROAD        := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(FLOW_THREADS) -exit
YOSYS           := yosys -q

# RTL sources in design.json order, else every file in rtl/
FLOW_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(FLOW_RTL)),)
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
endif

export TMPDIR ?= /tmp

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that is rewritten only when its inputs' content
# changes, so a new date alone redoes nothing.
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

$(FLOW_LIBS):
	@mkdir -p $(dir $@)
	for lib in $(KIT_LIB_DIR)/asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib*; do \
	    case $$lib in \
	        *SRAM*) ;; \
	        *.gz) gunzip -c $$lib > $(dir $@)/$$(basename $$lib .gz) ;; \
	        *) cp $$lib $(dir $@) ;; \
	    esac; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth synth-engine
synth: $(FLOW_BUILD)/synth.v
synth-engine: $(FLOW_BUILD)/engine/synth.v

# Top parameters for the chip's own build, such as its IDCODE:
# make backend SYNTH_PARAMETERS="IDCODE_MANUFACTURER=11'h0A5"
SYNTH_PARAMETERS ?=

$(FLOW_BUILD)/synth_parameters.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(SYNTH_PARAMETERS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth.stamp: $(FLOW_RTL) flow/synth.tcl flow/common.tcl $(FLOW_BUILD)/synth_parameters.txt FORCE
	$(flow_stamp)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp | $(FLOW_LIBS)
	@echo "flow: synth"
	@start=$$(date +%s); \
	SYNTH_TOP=mildura_ldec SYNTH_FILES="$(FLOW_RTL)" SYNTH_NETLIST=$@.tmp \
	SYNTH_REPORT=$(FLOW_BUILD)/synth_stat.txt SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(YOSYS) -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl && mv $@.tmp $@; \
	status=$$?; echo "flow: synth took $$(( $$(date +%s) - start )) s"; exit $$status

$(FLOW_BUILD)/engine/synth.stamp: $(FLOW_RTL) flow/synth.tcl flow/common.tcl FORCE
	$(flow_stamp)

$(FLOW_BUILD)/engine/synth.v: $(FLOW_BUILD)/engine/synth.stamp | $(FLOW_LIBS)
	@start=$$(date +%s); \
	SYNTH_TOP=engine SYNTH_FILES="$(FLOW_RTL)" SYNTH_NETLIST=$@.tmp \
	SYNTH_REPORT=$(FLOW_BUILD)/engine/synth_stat.txt \
	$(YOSYS) -l $(FLOW_BUILD)/engine/synth.log -c flow/synth.tcl && mv $@.tmp $@; \
	status=$$?; echo "flow: synth-engine took $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Floorplan, macros and pins
# ----------------------------------------------------------------------------

.PHONY: floorplan pdn place timing check-targets check-targets-final
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
timing: $(FLOW_BUILD)/timing/summary.txt

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/place_macros.py \
                               flow/place_pins.py flow/common.tcl FORCE
	$(flow_stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	@echo "flow: floorplan"
	@start=$$(date +%s); \
	$(OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl && \
	$(OPENROAD_PYTHON) -log $(FLOW_BUILD)/place_macros.log flow/place_macros.py \
	    $(FLOW_BUILD)/floorplan_init.odb $(FLOW_BUILD)/floorplan_macros.odb && \
	$(OPENROAD_PYTHON) -log $(FLOW_BUILD)/place_pins.log flow/place_pins.py \
	    $(FLOW_BUILD)/floorplan_macros.odb $@; \
	status=$$?; echo "flow: floorplan took $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl flow/common.tcl FORCE
	$(flow_stamp)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	@echo "flow: pdn"
	@start=$$(date +%s); \
	$(OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl; \
	status=$$?; echo "flow: pdn took $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc \
            $(wildcard constraints/common.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/pdn.odb flow/place.tcl flow/common.tcl $(FLOW_SDC) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	@echo "flow: place"
	@start=$$(date +%s); \
	$(OPENROAD) -log $(FLOW_BUILD)/place.log flow/place.tcl; \
	status=$$?; echo "flow: place took $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

FLOW_MODES := func shift capture bist

$(FLOW_BUILD)/timing.stamp: $(FLOW_BUILD)/place.odb flow/report_timing.tcl flow/common.tcl $(FLOW_SDC) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/timing/%.txt: $(FLOW_BUILD)/timing.stamp
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	TIMING_MODE=$* $(OPENROAD) -log $(FLOW_BUILD)/timing/$*.log flow/report_timing.tcl; \
	status=$$?; echo "flow: timing $* took $$(( $$(date +%s) - start )) s"; exit $$status

# check_setup findings by kind; an ICG with its test enable held passes no
# rising edge in OpenSTA, so shift leaves gated registers unclocked there and
# only findings shared by every mode fail
FLOW_CHECK_ITEMS = awk '/^Warning: There (is|are) [0-9]+ /{kind=$$0; sub(/^Warning: There (is|are) [0-9]+ /,"",kind)} /^  /{print kind "|" $$1}'

$(FLOW_BUILD)/timing/summary.txt: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/timing/$(mode).txt)
	head -qn 1 $^ > $@.tmp
	@for mode in $(FLOW_MODES); do \
	    $(FLOW_CHECK_ITEMS) $(FLOW_BUILD)/timing/$$mode.check_setup | sort -u > $(FLOW_BUILD)/timing/$$mode.items; \
	    echo "$$mode check_setup $$(wc -l < $(FLOW_BUILD)/timing/$$mode.items) findings" >> $@.tmp; \
	done
	@cat $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/timing/$(mode).items) | sort | uniq -c | \
	    awk '$$1 == $(words $(FLOW_MODES)) || /loop|multiple clock|generated/' > $(FLOW_BUILD)/timing/failed.items
	@echo "all modes: $$(wc -l < $(FLOW_BUILD)/timing/failed.items) findings in every mode or of a failing kind" >> $@.tmp
	@cat $@.tmp
	@if [ -s $(FLOW_BUILD)/timing/failed.items ]; then head -20 $(FLOW_BUILD)/timing/failed.items; rm $@.tmp; exit 1; fi
	@mv $@.tmp $@

check-targets: $(FLOW_BUILD)/place.odb
	$(OPENROAD_PYTHON) flow/check_targets.py $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.odb

check-targets-final: $(FLOW_BUILD)/final.odb
	$(OPENROAD_PYTHON) flow/check_targets.py $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/final.odb
