# ----------------------------------------------------------------------------
# hold_buffers.mk  Hold buffers that a routed database can spare
# ----------------------------------------------------------------------------

HOLD_FROM      ?= build/vt
HOLD_DATABASE  ?= $(HOLD_FROM)/final.odb
HOLD_SPEF      ?= $(HOLD_FROM)/final.spef
HOLD_REFERENCE ?= build/flow/cts.odb
HOLD_DIR       ?= build/hold_buffers/$(notdir $(HOLD_FROM))
HOLD_FLOOR     ?= 10
HOLD_CORNERS   ?= slow typical fast
HOLD_OPENROAD  := openroad -no_init -no_splash -threads 1 -exit

# No file prerequisites, so that this never rebuilds the database it reads.
# One single-thread session per corner runs the four modes in turn.
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/*.tsv $(HOLD_DIR)/*.log $(HOLD_DIR)/report.txt $(HOLD_DIR)/removable.txt
	@start=$$(date +%s); pids=; \
	for corner in $(HOLD_CORNERS); do \
	    ( for mode in func shift capture bist; do \
	        HOLD_DATABASE=$(HOLD_DATABASE) HOLD_SPEF=$(HOLD_SPEF) HOLD_REFERENCE=$(HOLD_REFERENCE) \
	        HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_OUTPUT=$(HOLD_DIR)/$${corner}_$$mode.tsv \
	        $(HOLD_OPENROAD) flow/hold_buffers.tcl > $(HOLD_DIR)/$${corner}_$$mode.log 2>&1 || \
	        { echo "hold-buffers: $$corner $$mode FAILED, see $(HOLD_DIR)/$${corner}_$$mode.log"; \
	          tail -n 2 $(HOLD_DIR)/$${corner}_$$mode.log; exit 1; }; \
	        grep "^hold_buffers:" $(HOLD_DIR)/$${corner}_$$mode.log; \
	      done ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	$(PYTHON) flow/hold_buffers.py $(HOLD_DIR) --floor $(HOLD_FLOOR) || status=1; \
	echo "hold-buffers: took $$(( $$(date +%s) - start )) s"; exit $$status
