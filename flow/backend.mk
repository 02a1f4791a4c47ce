# ----------------------------------------------------------------------------
# backend.mk  Make rules of scan, clock tree, routing and finishing
# ----------------------------------------------------------------------------

BACKEND_BUILD   := build/backend
BACKEND_THREADS := 8
BACKEND_LIBS    := $(FLOW_BUILD)/lib_fast/.unpacked $(FLOW_BUILD)/lib_typical/.unpacked
KLAYOUT         := klayout

BACKEND_OPENROAD        := openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
BACKEND_OPENROAD_PYTHON := openroad -python -no_splash -threads $(BACKEND_THREADS) -exit

BACKEND_COMMON := flow/backend.tcl flow/common.tcl $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Fast and typical libraries
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/lib_fast/.unpacked: CORNER_TAG = FF
$(FLOW_BUILD)/lib_typical/.unpacked: CORNER_TAG = TT
$(BACKEND_LIBS):
	@mkdir -p $(dir $@)
	for lib in $(KIT_LIB_DIR)/asap7sc7p5t_*_[RLS]*VT_$(CORNER_TAG)_nldm_*.lib*; do \
	    case $$lib in \
	        *SRAM*) ;; \
	        *.gz) gunzip -c $$lib > $(dir $@)/$$(basename $$lib .gz) ;; \
	        *) cp $$lib $(dir $@) ;; \
	    esac; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

BACKEND_STAGES := scan cts route final

.PHONY: backend scan cts route finish gds bumps backend-timing
backend: scan cts route finish gds bumps
scan: $(FLOW_BUILD)/scan.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/final.odb $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/stage_timing/final_$(mode).txt) \
        $(FLOW_BUILD)/stage_timing/final_func_typical.txt
	@cat $(filter %.txt,$^)
gds: $(FLOW_BUILD)/final.gds
bumps: signoff/bumps.toml

# Scan: chains stitched by placement on OpenDB, then port buffers and
# legalization
$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/place.odb flow/scan_stitch.py flow/scan.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.stamp | $(FLOW_LIBS) $(BACKEND_LIBS)
	@echo "flow: scan"
	@mkdir -p $(BACKEND_BUILD)
	@start=$$(date +%s); \
	$(BACKEND_OPENROAD_PYTHON) flow/scan_stitch.py $(FLOW_BUILD)/place.odb $(BACKEND_BUILD)/scan_stitched.odb \
	    $(BACKEND_BUILD)/scan_chains_placed.txt > $(FLOW_BUILD)/scan_stitch.log 2>&1 && \
	grep "^scan_stitch" $(FLOW_BUILD)/scan_stitch.log && \
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/scan.log flow/scan.tcl; \
	status=$$?; echo "flow: scan took $$(( $$(date +%s) - start )) s"; exit $$status

# Clock tree; chains regrouped by clock leaf, which writes the chain list;
# repair at both corners with every mode control free; hold repair in shift,
# whose clocks are one
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/scan.odb flow/cts.tcl flow/scan_stitch.py flow/repair.tcl \
                         flow/shift_hold.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	@echo "flow: cts"
	@start=$$(date +%s); \
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/cts.log flow/cts.tcl && \
	$(BACKEND_OPENROAD_PYTHON) flow/scan_stitch.py --by-clock-leaf $(BACKEND_BUILD)/cts_tree.odb \
	    $(BACKEND_BUILD)/cts_chains.odb $(FLOW_BUILD)/scan_chains.txt > $(FLOW_BUILD)/scan_leaf.log 2>&1 && \
	grep "^scan_stitch" $(FLOW_BUILD)/scan_leaf.log && \
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/repair.log flow/repair.tcl && \
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/shift_hold.log flow/shift_hold.tcl; \
	status=$$?; echo "flow: cts took $$(( $$(date +%s) - start )) s"; exit $$status

# Global route, which stops on overflow, then detailed route
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp
	@echo "flow: route"
	@start=$$(date +%s); \
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/route.log flow/route.tcl; \
	status=$$?; echo "flow: route took $$(( $$(date +%s) - start )) s"; exit $$status

# Fill, supplies, final database, DEF and extracted parasitics
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/route.odb flow/finish.tcl $(BACKEND_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp
	@echo "flow: finish"
	@start=$$(date +%s); \
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/finish.log flow/finish.tcl; \
	status=$$?; echo "flow: finish took $$(( $$(date +%s) - start )) s"; exit $$status

# GDS streamed from the final DEF, the kit's cells kept as instances
$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.odb flow/stream_gds.py FORCE
	$(flow_stamp)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp
	@echo "flow: gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform_dir=$(FLOW_HOME)/platforms/asap7 \
	    -rd in_def=$(FLOW_BUILD)/final.def -rd design_name=mildura_ldec -rd out_file=$(basename $@).partial.gds \
	    > $(FLOW_BUILD)/gds.log 2>&1 && mv $(basename $@).partial.gds $@; \
	status=$$?; tail -3 $(FLOW_BUILD)/gds.log; echo "flow: gds took $$(( $$(date +%s) - start )) s"; exit $$status

# Bump feed points of the supply nets for the drop analysis
$(FLOW_BUILD)/bumps.stamp: $(FLOW_BUILD)/final.odb flow/bumps.py FORCE
	$(flow_stamp)

signoff/bumps.toml: $(FLOW_BUILD)/bumps.stamp
	$(BACKEND_OPENROAD_PYTHON) flow/bumps.py $(FLOW_BUILD)/final.odb $@ > $(FLOW_BUILD)/bumps.log 2>&1; \
	status=$$?; grep "^bumps" $(FLOW_BUILD)/bumps.log; exit $$status

# ----------------------------------------------------------------------------
# Timing of each stage in each mode
# ----------------------------------------------------------------------------

define backend_stage_timing
$(FLOW_BUILD)/stage_timing/$(1)_$(2).txt: $(FLOW_BUILD)/$(1).odb flow/stage_timing.tcl $(BACKEND_COMMON)
	@mkdir -p $$(dir $$@)
	TIMING_STAGE=$(1) TIMING_MODE=$(2) $(BACKEND_OPENROAD) -log $(FLOW_BUILD)/stage_timing/$(1)_$(2).log flow/stage_timing.tcl
endef
$(foreach stage,$(BACKEND_STAGES),$(foreach mode,$(FLOW_MODES),$(eval $(call backend_stage_timing,$(stage),$(mode)))))

# Clock slew is judged at the typical corner
$(FLOW_BUILD)/stage_timing/final_func_typical.txt: $(FLOW_BUILD)/final.odb flow/stage_timing.tcl $(BACKEND_COMMON)
	@mkdir -p $(dir $@)
	TIMING_STAGE=final TIMING_MODE=func TIMING_CORNERS=typical \
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/stage_timing/final_func_typical.log flow/stage_timing.tcl

backend-timing: $(foreach stage,$(BACKEND_STAGES),$(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/stage_timing/$(stage)_$(mode).txt))
	@cat $^
