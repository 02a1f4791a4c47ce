# ----------------------------------------------------------------------------
# tap.mk  TAP controller unit testbench rule
# ----------------------------------------------------------------------------

TAP_BUILD ?= build/tap
TAP_RTL   ?= rtl/tap_controller.sv
TAP_TB    ?= tests/tap/tap_tb.sv

# The run passes only on its closing PASS line, so a crash or a watchdog fails it too
.PHONY: tap-unit
tap-unit:
	mkdir -p $(TAP_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -s tap_tb -o $(TAP_BUILD)/tap_tb.vvp \
	    $(TAP_TB) $(TAP_RTL) rtl/sync_2ff.sv
	set -o pipefail; vvp -n $(TAP_BUILD)/tap_tb.vvp | tee $(TAP_BUILD)/tap_tb.log
	grep -qx 'TAP UNIT PASS' $(TAP_BUILD)/tap_tb.log
