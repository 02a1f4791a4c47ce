# ----------------------------------------------------------------------------
# handoff_timing.mk  Timing views of the block and their read-back
# ----------------------------------------------------------------------------

HANDOFF_FROM            ?= build/vt
HANDOFF_DIR             ?= build/handoff
HANDOFF_READBACK        ?= $(HANDOFF_DIR)/readback
HANDOFF_SIGNOFF_REPORT  ?= build/signoff/mildura_ldec_vt/report.json

TIMING_WORK              = $(HANDOFF_DIR)/timing
TIMING_THREADS          := 4
TIMING_MODES            := func shift capture bist
TIMING_CORNERS          := SS TT FF
TIMING_READBACK_CORNERS := SS FF
TIMING_VIEWS            := netlist abstract

TIMING_OPENROAD         := openroad -no_init -no_splash -threads $(TIMING_THREADS) -exit
TIMING_STA              := sta -no_init -no_splash -threads $(TIMING_THREADS) -exit
TIMING_ENV               = HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(TIMING_THREADS) \
                           HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT)
TIMING_LIBS              = $(HANDOFF_FROM)/lib/.unpacked $(HANDOFF_FROM)/lib_fast/.unpacked \
                           $(HANDOFF_FROM)/lib_typical/.unpacked

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

TIMING_SPEF      = $(HANDOFF_DIR)/mildura_ldec.spef
TIMING_NETLIST   = $(TIMING_WORK)/mildura_ldec.v
TIMING_SDCS      = $(foreach mode,$(TIMING_MODES),$(HANDOFF_DIR)/mildura_ldec_$(mode).sdc)
TIMING_MODELS    = $(foreach corner,$(TIMING_CORNERS),$(HANDOFF_DIR)/mildura_ldec_$(corner).lib)
TIMING_FIGURES   = $(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/model_$(corner).lib $(TIMING_WORK)/ports_$(corner).txt)
TIMING_TABLES    = $(HANDOFF_DIR)/timing_slack.txt $(HANDOFF_DIR)/abstract_compare.txt $(HANDOFF_DIR)/clocks.txt
TIMING_READBACKS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_READBACK_CORNERS),\
                       $(TIMING_WORK)/readback_$(mode)_$(corner).txt))
TIMING_ORIGINALS = $(foreach mode,$(TIMING_MODES),$(TIMING_WORK)/original_$(mode).txt)
TIMING_LIBERTY   = $(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/liberty_$(corner).txt)
TIMING_COMPARES  = $(foreach view,$(TIMING_VIEWS),$(foreach corner,$(TIMING_CORNERS),\
                       $(TIMING_WORK)/wrapper_$(view)_$(corner).txt))
TIMING_CLOCKS    = $(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/clocks_$(corner).txt)

TIMING_SCRIPTS   = flow/handoff/timing_common.tcl flow/common.tcl

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One tool session with its log and run time; a failing one shows its tail
# $(call timing_session,name,command)
timing_session = mkdir -p $(TIMING_WORK) && start=$$(date +%s); \
	$(2) > $(TIMING_WORK)/$(1).log 2>&1; status=$$?; \
	echo "handoff: timing $(1) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 5 $(TIMING_WORK)/$(1).log; echo "handoff: timing $(1) FAILED"; fi; \
	exit $$status

# Manifest row: view, file, reading tool and the PASS line of a log
# $(call timing_record,view,file,tool,log)
timing_record = mkdir -p $(HANDOFF_READBACK) && printf '%s\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" \
	"$$(grep -h ': PASS' $(TIMING_WORK)/$(4) | tail -n 1)" > $(HANDOFF_READBACK)/$(2).tsv

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The database is not a prerequisite, so that the target never starts the
# flow; every view is rebuilt from the database on each run
.PHONY: handoff-timing handoff-timing-views
handoff-timing:
	rm -rf $(TIMING_WORK) $(TIMING_SPEF) $(TIMING_SDCS) $(TIMING_MODELS) $(TIMING_TABLES) \
	    $(foreach file,$(notdir $(TIMING_SPEF) $(TIMING_SDCS) $(TIMING_MODELS) $(TIMING_TABLES)),$(HANDOFF_READBACK)/$(file).tsv)
	@test -f $(HANDOFF_FROM)/final.odb || { echo "handoff: no database $(HANDOFF_FROM)/final.odb"; exit 1; }
	$(MAKE) --no-print-directory handoff-timing-views

# Views are named here, so that make keeps them as final files
handoff-timing-views: $(TIMING_SPEF) $(TIMING_SDCS) $(TIMING_MODELS) $(TIMING_FIGURES) $(TIMING_TABLES) $(TIMING_LIBERTY)
	@$(call timing_record,SPEF,mildura_ldec.spef,OpenSTA read_spef,readback_func_SS.log)
	@$(foreach mode,$(TIMING_MODES),\
	    $(call timing_record,SDC $(mode),mildura_ldec_$(mode).sdc,OpenSTA read_sdc,readback_$(mode)_FF.log);)
	@$(foreach corner,$(TIMING_CORNERS),\
	    $(call timing_record,Liberty $(corner),mildura_ldec_$(corner).lib,OpenSTA read_liberty,liberty_$(corner).txt);)
	@$(foreach table,$(notdir $(TIMING_TABLES)),\
	    $(call timing_record,timing table,$(table),Python,tables.log);)
	@cat $(TIMING_TABLES)

# ----------------------------------------------------------------------------
# Parasitics and the netlist they annotate
# ----------------------------------------------------------------------------

$(TIMING_SPEF) $(TIMING_NETLIST) &: flow/handoff/timing_extract.tcl $(TIMING_SCRIPTS)
	@$(call timing_session,extract,$(TIMING_ENV) $(TIMING_OPENROAD) flow/handoff/timing_extract.tcl)

# ----------------------------------------------------------------------------
# SDC of each mode, read back at SS and FF
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/mildura_ldec_%.sdc $(TIMING_WORK)/original_%.txt: constraints/%.sdc constraints/common.tcl $(TIMING_SPEF) \
                                                                 flow/handoff/timing_sdc.tcl $(TIMING_SCRIPTS) | $(TIMING_LIBS)
	@$(call timing_session,sdc_$*,HANDOFF_MODE=$* $(TIMING_ENV) $(TIMING_OPENROAD) flow/handoff/timing_sdc.tcl)

define timing_readback_rule
$(TIMING_WORK)/readback_$(1)_$(2).txt $(TIMING_WORK)/reference_$(1)_$(2).tcl &: $(HANDOFF_DIR)/mildura_ldec_$(1).sdc \
        $(TIMING_SPEF) $(TIMING_NETLIST) flow/handoff/timing_readback.tcl $(TIMING_SCRIPTS) | $(TIMING_LIBS)
	@$$(call timing_session,readback_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(TIMING_ENV) $(TIMING_STA) flow/handoff/timing_readback.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_READBACK_CORNERS),\
    $(eval $(call timing_readback_rule,$(mode),$(corner)))))

# The abstract is compared at TT too, which needs the reference arrivals there
$(eval $(call timing_readback_rule,func,TT))

# ----------------------------------------------------------------------------
# Liberty abstract of each corner, read back and timed against the netlist
# ----------------------------------------------------------------------------

# write_timing_model gives the pins and the clock arcs, and the port timing
# measured on the derated netlist is then written into its model
$(TIMING_WORK)/model_%.lib: $(HANDOFF_DIR)/mildura_ldec_func.sdc $(TIMING_SPEF) flow/handoff/timing_abstract.tcl \
                            $(TIMING_SCRIPTS) | $(TIMING_LIBS)
	@$(call timing_session,abstract_$*,HANDOFF_CORNER=$* $(TIMING_ENV) $(TIMING_OPENROAD) flow/handoff/timing_abstract.tcl)

$(TIMING_WORK)/ports_%.txt: $(TIMING_WORK)/model_%.lib $(HANDOFF_DIR)/mildura_ldec_func.sdc $(TIMING_SPEF) $(TIMING_NETLIST) \
                            flow/handoff/timing_abstract_ports.tcl $(TIMING_SCRIPTS) | $(TIMING_LIBS)
	@$(call timing_session,ports_$*,HANDOFF_CORNER=$* $(TIMING_ENV) $(TIMING_STA) flow/handoff/timing_abstract_ports.tcl)

$(HANDOFF_DIR)/mildura_ldec_%.lib: $(TIMING_WORK)/model_%.lib $(TIMING_WORK)/ports_%.txt flow/handoff/timing_abstract_liberty.py
	@$(call timing_session,liberty_write_$*,$(PYTHON) flow/handoff/timing_abstract_liberty.py \
	    $(TIMING_WORK)/model_$*.lib $(TIMING_WORK)/ports_$*.txt $@)

$(TIMING_WORK)/liberty_%.txt: $(HANDOFF_DIR)/mildura_ldec_%.lib $(TIMING_NETLIST) flow/handoff/timing_liberty_check.tcl \
                              $(TIMING_SCRIPTS)
	@$(call timing_session,liberty_$*,HANDOFF_CORNER=$* $(TIMING_ENV) $(TIMING_STA) flow/handoff/timing_liberty_check.tcl)
	@grep -h ': PASS' $(TIMING_WORK)/liberty_$*.log > $@

define timing_compare_rule
$(TIMING_WORK)/wrapper_$(1)_$(2).txt: $(HANDOFF_DIR)/mildura_ldec_$(2).lib $(HANDOFF_DIR)/mildura_ldec_func.sdc \
        $(TIMING_WORK)/reference_func_$(2).tcl $(TIMING_SPEF) $(TIMING_NETLIST) flow/handoff/timing_abstract_compare.tcl \
        $(TIMING_SCRIPTS) | $(TIMING_LIBS)
	@$$(call timing_session,wrapper_$(1)_$(2),HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) $(TIMING_ENV) $(TIMING_STA) flow/handoff/timing_abstract_compare.tcl)
endef
$(foreach view,$(TIMING_VIEWS),$(foreach corner,$(TIMING_CORNERS),\
    $(eval $(call timing_compare_rule,$(view),$(corner)))))

# ----------------------------------------------------------------------------
# Clock insertion and skew at each corner
# ----------------------------------------------------------------------------

$(TIMING_WORK)/clocks_%.txt: $(HANDOFF_DIR)/mildura_ldec_func.sdc $(TIMING_SPEF) flow/handoff/timing_clocks.tcl \
                             $(TIMING_SCRIPTS) | $(TIMING_LIBS)
	@$(call timing_session,clocks_$*,HANDOFF_CORNER=$* $(TIMING_ENV) $(TIMING_OPENROAD) flow/handoff/timing_clocks.tcl)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

$(TIMING_TABLES) &: $(TIMING_READBACKS) $(TIMING_ORIGINALS) $(TIMING_COMPARES) $(TIMING_CLOCKS) flow/handoff/timing_tables.py
	@$(call timing_session,tables,$(TIMING_ENV) $(PYTHON) flow/handoff/timing_tables.py)
