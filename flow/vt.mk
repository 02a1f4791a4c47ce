# ----------------------------------------------------------------------------
# vt.mk  Threshold swap for leakage on the routed ECO database
# ----------------------------------------------------------------------------

VT_BUILD    := build/vt
VT_THREADS  := 4
VT_LEF_DIR   = $(FLOW_HOME)/platforms/asap7/lef
VT_LEFS      = $(foreach tag,SL L R,$(VT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
VT_COMMON   := flow/vt_modes.tcl $(BACKEND_COMMON)
VT_CORNERS  := slow typical fast

VT_OPENROAD        := VT_THREADS=$(VT_THREADS) openroad -no_init -no_splash -threads $(VT_THREADS) -exit
VT_OPENROAD_PYTHON := openroad -python -no_splash -threads $(VT_THREADS) -exit

.PHONY: vt vt-pairs vt-swap vt-check vt-gds vt-links vt-image vt-held
vt: vt-check vt-gds vt-links vt-image

vt-pairs: $(VT_BUILD)/lef_pairs.txt
vt-swap: $(VT_BUILD)/final.odb
vt-check: $(VT_BUILD)/vt_report.txt
vt-gds: $(VT_BUILD)/final.gds
vt-image: $(VT_BUILD)/vt.png
vt-held: $(VT_BUILD)/vt_held.txt

# The hand-off and the own checks read cell views and the chain list beside
# the database; the swap keeps both from the release build
vt-links:
	@mkdir -p $(VT_BUILD)
	for item in lib lib_fast lib_typical scan_chains.txt; do ln -sfn ../flow/$$item $(VT_BUILD)/$$item; done

# ----------------------------------------------------------------------------
# Footprint pairs
# ----------------------------------------------------------------------------

$(VT_BUILD)/pairs.stamp: $(VT_LEFS) flow/vt_pairs.py FORCE
	$(flow_stamp)

$(VT_BUILD)/lef_pairs.txt: $(VT_BUILD)/pairs.stamp
	$(PYTHON) flow/vt_pairs.py $(VT_LEF_DIR) $@

# ----------------------------------------------------------------------------
# Swap, database, DEF and parasitics
# ----------------------------------------------------------------------------

# The ECO writes its parasitics with its database
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb ;
$(VT_BUILD)/final.spef: $(VT_BUILD)/final.odb ;

$(VT_BUILD)/swap.stamp: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(VT_BUILD)/lef_pairs.txt flow/vt_swap.tcl \
                        $(VT_COMMON) FORCE
	$(flow_stamp)

$(VT_BUILD)/final.odb: $(VT_BUILD)/swap.stamp | $(FLOW_LIBS) $(BACKEND_LIBS)
	@echo "vt: swap"
	@start=$$(date +%s); \
	$(VT_OPENROAD) -log $(VT_BUILD)/swap.log flow/vt_swap.tcl > $(VT_BUILD)/swap.stdout 2>&1; \
	status=$$?; grep -h "^vt:" $(VT_BUILD)/swap.log; \
	if [ $$status -ne 0 ]; then grep -h "^Error" $(VT_BUILD)/swap.stdout; rm -f $@; fi; \
	echo "vt: swap took $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Checks before and after, one corner a session
# ----------------------------------------------------------------------------

# before: the ECO database; after: the swapped one
define vt_check
$(VT_BUILD)/check/$(1)_$(3).stamp: $(2)/final.odb $(2)/final.spef flow/vt_check.tcl $(VT_COMMON) FORCE
	$$(flow_stamp)

$(VT_BUILD)/check/$(1)_$(3).txt: $(VT_BUILD)/check/$(1)_$(3).stamp | $(FLOW_LIBS) $(BACKEND_LIBS)
	@echo "vt: check $(1) $(3)"
	@start=$$$$(date +%s); \
	VT_CHECK_CORNER=$(3) VT_CHECK_FROM=$(2) VT_CHECK_RESULT=$$@ \
	$(VT_OPENROAD) -log $(VT_BUILD)/check/$(1)_$(3).log flow/vt_check.tcl > /dev/null; \
	status=$$$$?; echo "vt: check $(1) $(3) took $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef
$(foreach corner,$(VT_CORNERS),$(eval $(call vt_check,before,$(ECO_BUILD),$(corner))))
$(foreach corner,$(VT_CORNERS),$(eval $(call vt_check,after,$(VT_BUILD),$(corner))))

VT_CHECKS := $(foreach side,before after,$(foreach corner,$(VT_CORNERS),$(VT_BUILD)/check/$(side)_$(corner).txt))

# A failed report is kept for reading but dated back, so that make redoes it
$(VT_BUILD)/vt_report.txt: $(VT_CHECKS) $(VT_BUILD)/vt_summary.txt flow/vt_report.py
	$(PYTHON) flow/vt_report.py $(VT_BUILD) $@; \
	status=$$?; if [ $$status -ne 0 ]; then touch -d @0 $@; fi; exit $$status

$(VT_BUILD)/vt_summary.txt: $(VT_BUILD)/final.odb ;

# Cells left below RVT, with the worst path through each and what a swap of
# each alone would break; a report for the run record, outside make vt
$(VT_BUILD)/held.stamp: $(VT_BUILD)/final.odb $(VT_BUILD)/final.spef flow/vt_held.tcl $(VT_COMMON) FORCE
	$(flow_stamp)

$(VT_BUILD)/vt_held.txt: $(VT_BUILD)/held.stamp | $(FLOW_LIBS) $(BACKEND_LIBS)
	VT_HELD_RESULT=$@ $(VT_OPENROAD) -log $(VT_BUILD)/vt_held.log flow/vt_held.tcl > /dev/null

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

$(VT_BUILD)/gds.stamp: $(VT_BUILD)/final.odb flow/stream_gds.py FORCE
	$(flow_stamp)

$(VT_BUILD)/final.gds: $(VT_BUILD)/gds.stamp
	@echo "vt: gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform_dir=$(FLOW_HOME)/platforms/asap7 \
	    -rd in_def=$(VT_BUILD)/final.def -rd design_name=mildura_ldec -rd out_file=$(basename $@).partial.gds \
	    > $(VT_BUILD)/gds.log 2>&1 && mv $(basename $@).partial.gds $@; \
	status=$$?; tail -3 $(VT_BUILD)/gds.log; echo "vt: gds took $$(( $$(date +%s) - start )) s"; exit $$status

$(VT_BUILD)/image.stamp: $(VT_BUILD)/final.odb flow/vt_boxes.py flow/layout_image.py FORCE
	$(flow_stamp)

$(VT_BUILD)/vt.png: $(VT_BUILD)/image.stamp
	$(VT_OPENROAD_PYTHON) flow/vt_boxes.py $(VT_BUILD)/final.odb $(VT_BUILD)/vt_changes.txt $(VT_BUILD)/vt_boxes.txt \
	    > $(VT_BUILD)/image.log 2>&1 && \
	$(PYTHON) flow/layout_image.py --palette threshold --width 900 $(VT_BUILD)/vt_boxes.txt $@ >> $(VT_BUILD)/image.log 2>&1; \
	status=$$?; tail -2 $(VT_BUILD)/image.log; exit $$status
