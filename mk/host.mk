# ============================================================================
# host.mk : host port lint, tests and out-of-context timing
# ============================================================================

HOST_BUILD := build/host
HOST_SEED  ?= 1

HOST_ETH_SOURCES := \
	rtl/shell/eth/eth_pkg.sv \
	rtl/shell/eth/eth_reset_sync.sv \
	rtl/shell/eth/eth_cdc_fifo.sv \
	rtl/shell/eth/eth_reg_bridge.sv \
	rtl/shell/eth/eth_mac_rx.sv \
	rtl/shell/eth/eth_rx_parser.sv \
	rtl/shell/eth/eth_tx.sv \
	rtl/shell/eth/eth_report.sv \
	rtl/shell/eth/eth_mdio.sv \
	rtl/shell/eth/pucch_eth.sv \
	rtl/shell/io/rgmii_io.sv

HOST_REGS_SOURCES := rtl/subsystem/regs/pucch_regs.sv

.PHONY: host-lint host-test host-coverage host-ooc

# ============================================================================
# Lint and tests
# ============================================================================

host-lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -DRGMII_BEHAVIORAL \
		--top-module pucch_eth $(HOST_ETH_SOURCES) \
		rtl/wrappers/asic/sram_sdp.sv rtl/wrappers/asic/sram_sdp_2c.sv
	verilator --lint-only -Wall --top-module pucch_regs $(HOST_REGS_SOURCES)

host-test:
	mkdir -p $(HOST_BUILD)
	$(PYTHON) -m pytest -q tests/host --junitxml=$(HOST_BUILD)/pytest.xml

host-coverage:
	rm -rf $(HOST_BUILD)/coverage
	HOST_COVERAGE=1 $(PYTHON) -m pytest -q tests/host/test_host_ethernet.py
	$(PYTHON) tests/host/coverage_summary.py

# ============================================================================
# Out-of-context timing
# ============================================================================

# The RGMII DDR cells need package pins, so the out-of-context netlist uses
# the simulation cells of rgmii_io and leaves the pin timing to the full flow.
# Clocks are given in SDC because an LPF would ask for a pin on every port.
# DP16KD is declared only in the simulation library, which slang cannot read
# whole, so its declaration is cut out for the output-register RAMs.
host-ooc:
	mkdir -p $(HOST_BUILD)/ooc
	printf '(* blackbox *)\n' > $(HOST_BUILD)/ooc/dp16kd_cell.v
	sed -n '/^module DP16KD(/,/^endmodule/p' $$(yosys-config --datdir)/lattice/cells_sim_ecp5.v \
		>> $(HOST_BUILD)/ooc/dp16kd_cell.v
	grep -q '^endmodule' $(HOST_BUILD)/ooc/dp16kd_cell.v
	yosys -q -l $(HOST_BUILD)/ooc/synth_eth.log -p " \
		read_slang -v $(HOST_BUILD)/ooc/dp16kd_cell.v --empty-blackboxes -DRGMII_BEHAVIORAL \
			--top pucch_eth $(HOST_ETH_SOURCES) \
			rtl/wrappers/fpga/sram_sdp.sv rtl/wrappers/fpga/sram_sdp_2c.sv; \
		synth_ecp5 -top pucch_eth -json $(HOST_BUILD)/ooc/eth.json; \
		tee -o $(HOST_BUILD)/ooc/eth_stat.txt stat"
	yosys -q -l $(HOST_BUILD)/ooc/synth_regs.log -p " \
		read_slang --top pucch_regs $(HOST_REGS_SOURCES); \
		synth_ecp5 -top pucch_regs -json $(HOST_BUILD)/ooc/regs.json; \
		tee -o $(HOST_BUILD)/ooc/regs_stat.txt stat"
	printf '%s\n' \
		'create_clock -period 6.015 [get_ports eth_clk]' \
		'create_clock -period 6.015 [get_ports eth_clk90]' \
		'create_clock -period 6.015 [get_ports rgmii_rxc]' \
		'create_clock -period 16.393 [get_ports core_clk]' > $(HOST_BUILD)/ooc/eth.sdc
	printf '%s\n' 'create_clock -period 16.393 [get_ports clk]' > $(HOST_BUILD)/ooc/regs.sdc
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
		--seed $(HOST_SEED) --json $(HOST_BUILD)/ooc/regs.json --sdc $(HOST_BUILD)/ooc/regs.sdc \
		--report $(HOST_BUILD)/ooc/regs_report.json -l $(HOST_BUILD)/ooc/pnr_regs.log
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
		--seed $(HOST_SEED) --json $(HOST_BUILD)/ooc/eth.json --sdc $(HOST_BUILD)/ooc/eth.sdc \
		--report $(HOST_BUILD)/ooc/eth_report.json -l $(HOST_BUILD)/ooc/pnr_eth.log
	$(PYTHON) tests/host/ooc_check.py $(HOST_BUILD)/ooc/eth_report.json $(HOST_BUILD)/ooc/regs_report.json
