# ============================================================================
# decoder.mk : decoder model tests and out-of-context implementation
# ============================================================================

DECODER_BUILD := build/decoder
DECODER_RTL   := rtl/subsystem/decoder/decoder_pkg.sv \
                 rtl/subsystem/decoder/decoder_rm.sv \
                 rtl/subsystem/decoder/decoder_loader.sv \
                 rtl/subsystem/decoder/decoder_core.sv \
                 rtl/subsystem/decoder/decoder_output.sv \
                 rtl/subsystem/decoder/pucch_decoder.sv
DECODER_FPGA  := rtl/wrappers/fpga/sram_sdp.sv rtl/wrappers/fpga/sram_sdp_2c.sv

DECODER_OOC_MHZ    ?= 123
DECODER_OOC_SEED   ?= 1
DECODER_OOC_PLACER ?= static

.PHONY: decoder-test decoder-test-slow decoder-lint decoder-ooc decoder-bler

decoder-test:
	$(PYTHON) -m pytest -q tests/decoder -m "not slow"

decoder-test-slow:
	$(PYTHON) -m pytest -q tests/decoder -m slow

decoder-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module pucch_decoder \
	    $(DECODER_RTL) rtl/wrappers/asic/sram_sdp.sv rtl/wrappers/asic/sram_sdp_2c.sv

decoder-bler:
	mkdir -p $(DECODER_BUILD)
	$(PYTHON) -m model.decoder.bler --out $(DECODER_BUILD)/bler.txt

# ============================================================================
# Out-of-context synthesis, placement and routing
# ============================================================================

# The LUT step uses the classic ABC mapper, as the top-level flow does. The
# default abc9 step took 45 to over 100 minutes on this unit alone.
decoder-ooc:
	mkdir -p $(DECODER_BUILD)
	yosys -q -l $(DECODER_BUILD)/yosys.log -p "read_slang $(DECODER_RTL) $(DECODER_FPGA) --top pucch_decoder; \
	    synth_ecp5 -nowidelut -top pucch_decoder -run :map_luts; \
	    techmap -map +/lattice/latches_map.v; abc -lut 4 -dress; clean; \
	    synth_ecp5 -nowidelut -top pucch_decoder -run map_cells: -json $(DECODER_BUILD)/pucch_decoder.json; \
	    tee -o $(DECODER_BUILD)/utilization.txt stat"
	printf 'create_clock -period %s -name dec_clk [get_ports dec_clk]\ncreate_clock -period 21.70 -name core_clk [get_ports core_clk]\n' \
	    $$(echo "scale=3; 1000 / $(DECODER_OOC_MHZ)" | bc) > $(DECODER_BUILD)/clocks.sdc
	status=0; nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer $(DECODER_OOC_PLACER) \
	    --seed $(DECODER_OOC_SEED) --sdc $(DECODER_BUILD)/clocks.sdc \
	    --json $(DECODER_BUILD)/pucch_decoder.json --report $(DECODER_BUILD)/report.json \
	    -l $(DECODER_BUILD)/nextpnr.log || status=$$?; \
	$(PYTHON) -c "import json; r = json.load(open('$(DECODER_BUILD)/report.json')); \
	    u = r['utilization']; \
	    lines = ['LUT4 %d EBR %d MULT18 %d' % (u['TRELLIS_COMB']['used'], u['DP16KD']['used'], \
	        u['MULT18X18D']['used'])]; \
	    lines += ['%s %.2f MHz of %.2f' % (c, v['achieved'], v['constraint']) for c, v in r['fmax'].items()]; \
	    open('$(DECODER_BUILD)/summary.txt', 'w').write('\n'.join(lines) + '\n'); \
	    print('\n'.join(lines))" || status=1; \
	exit $$status
