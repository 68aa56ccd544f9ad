# ============================================================================
# combiner.mk : combiner tests, tables and out-of-context build
# ============================================================================

COMBINER_OOC := $(BUILD)/combiner/ooc

COMBINER_RTL := \
	rtl/subsystem/pucch_pkg.sv \
	rtl/subsystem/combiner/combiner_tables_pkg.sv \
	rtl/wrappers/fpga/sram_sdp.sv \
	rtl/wrappers/fpga/sram_sdp_2c.sv \
	rtl/subsystem/combiner/combiner_fifo.sv \
	rtl/subsystem/combiner/combiner_mrc.sv \
	rtl/subsystem/combiner/combiner_rotator.sv \
	rtl/subsystem/combiner/combiner_butterfly.sv \
	rtl/subsystem/combiner/combiner_phase.sv \
	rtl/subsystem/combiner/combiner_scrambler.sv \
	rtl/subsystem/combiner/combiner_soft.sv \
	rtl/subsystem/combiner/combiner_accumulate.sv \
	rtl/subsystem/combiner/combiner.sv \
	rtl/subsystem/handoff/handoff_buffer.sv \
	rtl/subsystem/combiner/combiner_top.sv

COMBINER_SEED   ?= 1

# The static placer never legalizes the block RAMs of this unit (three of
# thirteen stay overlapped), so the analytic placer is used for the run
COMBINER_PLACER ?= heap

.PHONY: combiner-test combiner-tables combiner-ooc

combiner-test:
	$(PYTHON) -m pytest tests/combiner -q

combiner-tables:
	$(PYTHON) -m model.combiner rtl/subsystem/combiner/combiner_tables_pkg.sv

# ============================================================================
# Out-of-context synthesis and place and route
# ============================================================================

$(COMBINER_OOC)/combiner_top.json: $(COMBINER_RTL)
	mkdir -p $(COMBINER_OOC)
	yosys -q -l $(COMBINER_OOC)/yosys.log \
		-p "read_slang $(COMBINER_RTL) --top combiner_top" \
		-p "synth_ecp5 -nowidelut -top combiner_top -json $@" \
		-p "tee -o $(COMBINER_OOC)/yosys_stat.txt stat"

combiner-ooc: $(COMBINER_OOC)/combiner_top.json
	printf 'create_clock -period 16.393 [get_ports clk]\ncreate_clock -period 12.195 [get_ports dec_clk]\n' > $(COMBINER_OOC)/combiner_ooc.sdc
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer $(COMBINER_PLACER) \
		--seed $(COMBINER_SEED) --json $< --sdc $(COMBINER_OOC)/combiner_ooc.sdc \
		--report $(COMBINER_OOC)/report.json --log $(COMBINER_OOC)/nextpnr.log
	$(PYTHON) tests/combiner/ooc_report.py $(COMBINER_OOC)
