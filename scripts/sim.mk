# Scan shift and four-state reset simulations, with their bad-input runs

SIM_WORK ?= $(BUILD)/sim
SCAN_TILE_NETLIST ?= $(BUILD)/lpm_tile/final.v
SCAN_TILE_REPORT ?= $(BUILD)/lpm_tile/reports/scan_chains.rpt
SCAN_TOP_NETLIST ?= $(BUILD)/lpm_cluster/final.v
SCAN_TOP_REPORT ?= $(BUILD)/lpm_cluster/reports/scan_chains.rpt
RESET_TOP_NETLIST ?= $(BUILD)/lpm_cluster/synth.v
RESET_TILE_NETLIST ?= $(BUILD)/lpm_tile/synth.v
SIM_LIB_DIR ?= $(LIB_DIR)

SCAN_SHIFT = $(PIN) $(NICE) python3 scripts/scan_shift.py --liberty-dir $(SIM_LIB_DIR)
RESET_X = $(PIN) $(NICE) python3 scripts/reset_x.py --liberty-dir $(SIM_LIB_DIR)
MUTATE = tclsh scripts/scan_shift_mutate.tcl

.PHONY: scan-shift scan-shift-tile scan-shift-top reset-x reset-x-rtl reset-x-netlist \
  scan-shift-bad scan-shift-bad-swap scan-shift-bad-enable scan-shift-bad-report scan-shift-bad-top reset-x-bad

scan-shift: scan-shift-tile scan-shift-top
reset-x: reset-x-rtl reset-x-netlist

# The tile runs in Icarus with four states, in about 40 s. The cluster, with eight tiles and
# chains twice as long, runs in Verilator from two random power-up states instead.
scan-shift-tile: | $(LIB_DIR)/.done
	$(SCAN_SHIFT) --tile-netlist $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT) \
	  --work $(SIM_WORK)/scan_tile

scan-shift-top: | $(LIB_DIR)/.done
	$(SCAN_SHIFT) --tile-netlist $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-report $(SCAN_TOP_REPORT) \
	  --simulator verilator --threads $(THREADS) --work $(SIM_WORK)/scan_top

reset-x-rtl:
	$(RESET_X) --rtl --work $(SIM_WORK)/reset_rtl

reset-x-netlist: | $(LIB_DIR)/.done
	$(RESET_X) --top-netlist $(RESET_TOP_NETLIST) --tile-netlist $(RESET_TILE_NETLIST) \
	  --work $(SIM_WORK)/reset_netlist

# Each bad-input run passes only when the check fails with the expected message.
scan-shift-bad: scan-shift-bad-swap scan-shift-bad-enable scan-shift-bad-report scan-shift-bad-top

scan-shift-bad-swap: | $(LIB_DIR)/.done
	mkdir -p $(SIM_WORK)/bad
	$(MUTATE) swap_si $(SCAN_TILE_NETLIST) $(SIM_WORK)/bad/tile_swap_si.v
	! $(SCAN_SHIFT) --tile-netlist $(SIM_WORK)/bad/tile_swap_si.v --tile-report $(SCAN_TILE_REPORT) \
	  --work $(SIM_WORK)/bad/swap > $(SIM_WORK)/bad/swap.log 2>&1
	cat $(SIM_WORK)/bad/swap.log
	grep -q "in the netlist, .* in the lpm_tile report" $(SIM_WORK)/bad/swap.log

scan-shift-bad-enable: | $(LIB_DIR)/.done
	mkdir -p $(SIM_WORK)/bad
	$(MUTATE) float_se $(SCAN_TILE_NETLIST) $(SIM_WORK)/bad/tile_float_se.v
	! $(SCAN_SHIFT) --tile-netlist $(SIM_WORK)/bad/tile_float_se.v --tile-report $(SCAN_TILE_REPORT) \
	  --work $(SIM_WORK)/bad/enable > $(SIM_WORK)/bad/enable.log 2>&1
	cat $(SIM_WORK)/bad/enable.log
	grep -q "^FAIL chain .* unknown of" $(SIM_WORK)/bad/enable.log

scan-shift-bad-report: | $(LIB_DIR)/.done
	mkdir -p $(SIM_WORK)/bad
	$(MUTATE) report $(SCAN_TILE_REPORT) $(SIM_WORK)/bad/tile_report.rpt
	! $(SCAN_SHIFT) --tile-netlist $(SCAN_TILE_NETLIST) --tile-report $(SIM_WORK)/bad/tile_report.rpt \
	  --work $(SIM_WORK)/bad/report > $(SIM_WORK)/bad/report.log 2>&1
	cat $(SIM_WORK)/bad/report.log
	grep -q "^FAIL chain  0 .* in the lpm_tile report" $(SIM_WORK)/bad/report.log

scan-shift-bad-top: | $(LIB_DIR)/.done
	mkdir -p $(SIM_WORK)/bad
	$(MUTATE) float_se $(SCAN_TOP_NETLIST) $(SIM_WORK)/bad/top_float_se.v
	! $(SCAN_SHIFT) --tile-netlist $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT) \
	  --top-netlist $(SIM_WORK)/bad/top_float_se.v --top-report $(SCAN_TOP_REPORT) \
	  --simulator verilator --threads $(THREADS) --work $(SIM_WORK)/bad/top > $(SIM_WORK)/bad/top.log 2>&1
	cat $(SIM_WORK)/bad/top.log
	grep -q "^FAIL chain .* seed [12]: [1-9][0-9]* wrong" $(SIM_WORK)/bad/top.log

# The queue's holding-register valid loses its reset.
reset-x-bad:
	mkdir -p $(SIM_WORK)/bad
	perl -0pe 's/    if \(!core_rst_n\)\n      hold_valid <= 1.b0;\n    else\n  //' \
	  rtl/lpm_tile_queue.v > $(SIM_WORK)/bad/lpm_tile_queue.v
	! cmp -s rtl/lpm_tile_queue.v $(SIM_WORK)/bad/lpm_tile_queue.v
	! $(RESET_X) --rtl --orders together --replace $(SIM_WORK)/bad/lpm_tile_queue.v \
	  --work $(SIM_WORK)/bad/reset > $(SIM_WORK)/bad/reset.log 2>&1
	cat $(SIM_WORK)/bad/reset.log
	grep -q "^  FAIL .* u_tile0 queue .* (unknown)" $(SIM_WORK)/bad/reset.log
