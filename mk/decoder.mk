# ============================================================================
# decoder.mk : decoder model tests and out-of-context implementation
# ============================================================================

DECODER_BUILD := build/decoder
DECODER_RTL   := rtl/subsystem/decoder/decoder_pkg.sv \
                 rtl/subsystem/decoder/decoder_rm.sv \
                 rtl/subsystem/decoder/decoder_loader.sv \
                 rtl/subsystem/decoder/decoder_pe.sv \
                 rtl/subsystem/decoder/decoder_sort.sv \
                 rtl/subsystem/decoder/decoder_core.sv \
                 rtl/subsystem/decoder/decoder_output.sv \
                 rtl/subsystem/decoder/pucch_decoder.sv
DECODER_FPGA  := rtl/wrappers/fpga/sram_sdp.sv rtl/wrappers/fpga/sram_sdp_2c.sv

DECODER_OOC_MHZ    ?= 82
DECODER_OOC_SEED   ?= 1
DECODER_OOC_PLACER ?= static
DECODER_OOC_ROUTER ?= router1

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
	    --router $(DECODER_OOC_ROUTER) \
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

# ============================================================================
# Sort and one processing element alone
# ============================================================================

DECODER_PARTS := build/decoder-parts

.PHONY: decoder-parts-ooc

decoder-parts-ooc:
	mkdir -p $(DECODER_PARTS)
	printf 'create_clock -period %s -name clk [get_ports clk]\n' \
	    $$(echo "scale=3; 1000 / $(DECODER_OOC_MHZ)" | bc) > $(DECODER_PARTS)/clocks.sdc
	status=0; for top in decoder_sort_timing decoder_pe_timing; do \
	    yosys -q -l $(DECODER_PARTS)/$$top.yosys.log -p "read_slang rtl/subsystem/decoder/decoder_pkg.sv \
	        rtl/subsystem/decoder/decoder_pe.sv rtl/subsystem/decoder/decoder_sort.sv \
	        tests/decoder/decoder_parts_timing.sv --top $$top; \
	        synth_ecp5 -nowidelut -top $$top -run :map_luts; \
	        techmap -map +/lattice/latches_map.v; abc -lut 4 -dress; clean; \
	        synth_ecp5 -nowidelut -top $$top -run map_cells: -json $(DECODER_PARTS)/$$top.json" || status=1; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	        --sdc $(DECODER_PARTS)/clocks.sdc --json $(DECODER_PARTS)/$$top.json \
	        --report $(DECODER_PARTS)/$$top.report.json -l $(DECODER_PARTS)/$$top.nextpnr.log || status=1; \
	    $(PYTHON) -c "import json; r = json.load(open('$(DECODER_PARTS)/$$top.report.json')); \
	        u = r['utilization']['TRELLIS_COMB']['used']; \
	        print('$$top LUT4 %d' % u, ' '.join('%s %.2f MHz of %.2f' % (c, v['achieved'], v['constraint']) \
	            for c, v in r['fmax'].items()))" || status=1; \
	done; exit $$status

# ============================================================================
# Reed-Muller decoder alone
# ============================================================================

DECODER_RM_OOC := build/decoder-rm/ooc

.PHONY: decoder-rm-test decoder-rm-ooc

decoder-rm-test:
	$(PYTHON) -m pytest -q tests/decoder/test_reed_muller_fht.py

decoder-rm-ooc:
	mkdir -p $(DECODER_RM_OOC)
	yosys -q -l $(DECODER_RM_OOC)/yosys.log -p "read_slang rtl/subsystem/decoder/decoder_rm.sv \
	    rtl/wrappers/fpga/sram_sdp.sv --top decoder_rm; \
	    synth_ecp5 -nowidelut -top decoder_rm -run :map_luts; \
	    techmap -map +/lattice/latches_map.v; abc -lut 4 -dress; clean; \
	    synth_ecp5 -nowidelut -top decoder_rm -run map_cells: -json $(DECODER_RM_OOC)/decoder_rm.json; \
	    tee -o $(DECODER_RM_OOC)/utilization.txt stat"
	printf 'create_clock -period 12.195 -name clk [get_ports clk]\n' > $(DECODER_RM_OOC)/clocks.sdc
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	    --sdc $(DECODER_RM_OOC)/clocks.sdc --json $(DECODER_RM_OOC)/decoder_rm.json \
	    --report $(DECODER_RM_OOC)/report.json -l $(DECODER_RM_OOC)/nextpnr.log
	$(PYTHON) -c "import json; r = json.load(open('$(DECODER_RM_OOC)/report.json')); \
	    u = {k: v['used'] for k, v in r['utilization'].items() if v['used']}; \
	    print(' '.join('%s %d' % item for item in sorted(u.items()))); \
	    print('\n'.join('%s %.2f MHz of %.2f' % (c, v['achieved'], v['constraint']) \
	        for c, v in r['fmax'].items()))"
