# Netlist checks of scan and reset

FLOW_BUILD ?= build/flow
SCAN_DATABASE ?= $(FLOW_BUILD)/4_2_scan.odb
RESET_NETLIST ?= $(FLOW_BUILD)/1_synth.v

.PHONY: scan-sim scan-sim-case reset-check reset-check-case

# Shift through the TAP and every chain
scan-sim: $(SCAN_DATABASE)
	SCAN_SIM_BUILD=build/scan/sim scripts/scan_shift_sim.sh $(SCAN_DATABASE)

# A chain cut at its middle must fail the shift simulation
scan-sim-case: $(SCAN_DATABASE)
	mkdir -p build/scan/cases
	SCAN_DATABASE=$(SCAN_DATABASE) CASE_NETLIST=build/scan/cases/cut_chain.v \
	  openroad -exit -no_init tests/cases/cut_chain/cut_chain.tcl > build/scan/cases/cut_chain_netlist.log 2>&1
	if SCAN_SIM_BUILD=build/scan/cases/sim scripts/scan_shift_sim.sh build/scan/cases/cut_chain.v \
	    > build/scan/cases/cut_chain.log 2>&1; then \
	  echo "scan_shift_sim passed a cut chain"; exit 1; \
	fi
	grep -m 1 "SCAN FAIL shift .*TDO 0, sent 1" build/scan/cases/cut_chain.log

# No control output unknown after rst_n, in the RTL and the synthesized netlist
reset-check: $(RESET_NETLIST)
	RESET_CHECK_BUILD=build/scan/reset scripts/reset_x_check.sh rtl
	RESET_CHECK_BUILD=build/scan/reset scripts/reset_x_check.sh netlist $(RESET_NETLIST)

# A FIFO read pointer without its reset must fail the reset check
reset-check-case:
	mkdir -p build/scan/cases
	if RESET_CHECK_BUILD=build/scan/cases/reset scripts/reset_x_check.sh rtl \
	    tests/cases/fifo_reset_removed/async_fifo.patch > build/scan/cases/fifo_reset_removed.log 2>&1; then \
	  echo "reset_x_check passed a FIFO pointer without reset"; exit 1; \
	fi
	grep "RESET FAIL tx_valid unknown" build/scan/cases/fifo_reset_removed.log
