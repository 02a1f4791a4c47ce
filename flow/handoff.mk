# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of the block, each read back once
# ----------------------------------------------------------------------------

HANDOFF_FROM     ?= build/vt
HANDOFF_STAGE    ?= vt
HANDOFF_DIR      ?= build/handoff
HANDOFF_BUMPS    ?= signoff/bumps.toml
HANDOFF_ODB      := $(HANDOFF_FROM)/final.odb
HANDOFF_READBACK := $(HANDOFF_DIR)/readback
HANDOFF_TECH_LEF  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_THREADS  := 4

HANDOFF_OPENROAD        := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD_PYTHON := openroad -python -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA             := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

-include flow/handoff_timing.mk

# ----------------------------------------------------------------------------
# Read-back steps
# ----------------------------------------------------------------------------

# A view's build drops the manifest and its own record, so that neither
# outlives a failed read-back
# $(call handoff_begin,files)
handoff_begin = mkdir -p $(HANDOFF_READBACK) && rm -f $(HANDOFF_DIR)/MANIFEST.txt $(foreach file,$(1),$(HANDOFF_READBACK)/$(file).tsv)

# OpenROAD's LEF reader reports only to the log, so any warning or error
# there fails the read-back as well as the script's own status
# $(call handoff_check,file,command)
define handoff_check
$(2) > $(HANDOFF_READBACK)/$(1).log 2>&1; status=$$?; grep "^views_" $(HANDOFF_READBACK)/$(1).log; \
	if [ $$status -ne 0 ] || grep -E "^\[(WARNING|ERROR)" $(HANDOFF_READBACK)/$(1).log; then \
	    echo "handoff: read-back of $(1) FAILED, see $(HANDOFF_READBACK)/$(1).log"; exit 1; fi
endef

# Manifest row: view, file, reading tool and the read-back's PASS line
# $(call handoff_record,view,file,tool)
handoff_record = printf '%s\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" \
	"$$(grep -h ': PASS' $(HANDOFF_READBACK)/$(2).log | tail -n 1)" > $(HANDOFF_READBACK)/$(2).tsv

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# make handoff builds the stage that HANDOFF_FROM holds first (the swap, or
# HANDOFF_STAGE=eco with HANDOFF_FROM=build/eco). The views themselves never
# start the flow, and every view is rebuilt from the database on each run.
.PHONY: handoff handoff-views handoff-gds handoff-netlist handoff-lef handoff-pins handoff-scan handoff-bist
handoff: $(HANDOFF_STAGE)
	$(MAKE) --no-print-directory handoff-views

handoff-views: handoff-gds handoff-netlist handoff-lef handoff-pins handoff-scan handoff-bist handoff-timing
	$(PYTHON) flow/handoff/views_manifest.py $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# GDS, read back in KLayout
handoff-gds:
	@$(call handoff_begin,mildura_ldec.gds)
	cp $(HANDOFF_FROM)/final.gds $(HANDOFF_DIR)/mildura_ldec.gds
	@$(call handoff_check,mildura_ldec.gds,$(PYTHON) flow/handoff/views_gds.py $(HANDOFF_DIR)/mildura_ldec.gds $(HANDOFF_ODB))
	@$(call handoff_record,GDS,mildura_ldec.gds,KLayout)

# Netlists for LVS and for simulation, linked in OpenSTA
handoff-netlist: | $(FLOW_LIBS)
	@$(call handoff_begin,mildura_ldec.lvs.v mildura_ldec.v)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff/views_netlist.tcl
	@$(call handoff_check,mildura_ldec.lvs.v,HANDOFF_NETLIST=$(HANDOFF_DIR)/mildura_ldec.lvs.v $(HANDOFF_STA) flow/handoff/views_netlist_check.tcl)
	@$(call handoff_record,netlist for LVS,mildura_ldec.lvs.v,OpenSTA)
	@$(call handoff_check,mildura_ldec.v,HANDOFF_NETLIST=$(HANDOFF_DIR)/mildura_ldec.v $(HANDOFF_STA) flow/handoff/views_netlist_check.tcl)
	@$(call handoff_record,netlist for simulation,mildura_ldec.v,OpenSTA)

# LEF abstract with the supply bumps as M9 pins
handoff-lef:
	@$(call handoff_begin,mildura_ldec.lef)
	$(HANDOFF_OPENROAD_PYTHON) flow/handoff/views_lef.py $(HANDOFF_ODB) $(HANDOFF_BUMPS) $(HANDOFF_DIR)/mildura_ldec.lef
	@$(call handoff_check,mildura_ldec.lef,$(HANDOFF_OPENROAD_PYTHON) flow/handoff/views_lef_check.py \
	    $(HANDOFF_TECH_LEF) $(HANDOFF_DIR)/mildura_ldec.lef $(HANDOFF_ODB) $(HANDOFF_BUMPS))
	@$(call handoff_record,LEF abstract,mildura_ldec.lef,OpenROAD read_lef)

# Pin order, read back against the LEF abstract
handoff-pins: handoff-lef
	@$(call handoff_begin,mildura_ldec.pins.txt)
	$(HANDOFF_OPENROAD_PYTHON) flow/handoff/views_pins.py $(HANDOFF_ODB) $(HANDOFF_DIR)/mildura_ldec.pins.txt
	@$(call handoff_check,mildura_ldec.pins.txt,$(HANDOFF_OPENROAD_PYTHON) flow/handoff/views_pins_check.py \
	    $(HANDOFF_TECH_LEF) $(HANDOFF_DIR)/mildura_ldec.lef $(HANDOFF_DIR)/mildura_ldec.pins.txt)
	@$(call handoff_record,pin order,mildura_ldec.pins.txt,OpenROAD read_lef and Python)

# Scan and BIST results of the netlist simulations
handoff-scan:
	@$(call handoff_begin,scan_chains.txt)
	$(MAKE) --no-print-directory scan-shift NETLIST_ODB=$(HANDOFF_ODB) SCAN_CHAINS=$(HANDOFF_FROM)/scan_chains.txt \
	    HANDOFF_DIR=$(HANDOFF_DIR)
	@$(call handoff_check,scan_chains.txt,$(PYTHON) flow/handoff/views_results.py \
	    --scan $(HANDOFF_DIR)/scan_chains.txt --chains $(HANDOFF_FROM)/scan_chains.txt)
	@$(call handoff_record,scan shift results,scan_chains.txt,Python against the chain list)

# BIST of the handed-off database from the ECO's sources, with the mask-hold run
handoff-bist:
	@$(call handoff_begin,bist.txt)
	$(MAKE) --no-print-directory vt-bist-netlist VT_CHECKED=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR)
	@$(call handoff_check,bist.txt,$(PYTHON) flow/handoff/views_results.py --bist $(HANDOFF_DIR)/bist.txt)
	@$(call handoff_record,BIST results,bist.txt,Python table parse)
