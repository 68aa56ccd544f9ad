# ============================================================================
# estimator.mk : estimator tests and out-of-context implementation
# ============================================================================

ESTIMATOR_BUILD := build/estimator
ESTIMATOR_DIR   := rtl/subsystem/estimator
ESTIMATOR_RTL   := rtl/subsystem/pucch_pkg.sv \
                   $(ESTIMATOR_DIR)/est_pkg.sv \
                   $(ESTIMATOR_DIR)/est_gold.sv \
                   $(ESTIMATOR_DIR)/est_setup.sv \
                   $(ESTIMATOR_DIR)/est_cordic.sv \
                   $(ESTIMATOR_DIR)/est_store.sv \
                   $(ESTIMATOR_DIR)/est_core.sv \
                   $(ESTIMATOR_DIR)/pucch_estimator.sv

ESTIMATOR_SMOOTH_RTL := rtl/subsystem/pucch_pkg.sv \
                        $(ESTIMATOR_DIR)/est_pkg.sv \
                        $(ESTIMATOR_DIR)/est_gold.sv \
                        $(ESTIMATOR_DIR)/est_setup.sv \
                        $(ESTIMATOR_DIR)/est_cordic.sv \
                        $(ESTIMATOR_DIR)/est_store.sv \
                        $(ESTIMATOR_DIR)/est_scale.sv \
                        $(ESTIMATOR_DIR)/est_smooth_core.sv \
                        $(ESTIMATOR_DIR)/pucch_estimator_smooth.sv

ESTIMATOR_OOC_MHZ  ?= 61
ESTIMATOR_OOC_SEED ?= 1

.PHONY: estimator-tables estimator-tables-check estimator-lint estimator-test estimator-hier \
        estimator-ooc estimator-smooth-hier estimator-smooth-ooc

estimator-tables:
	$(PYTHON) -m model.estimator $(ESTIMATOR_DIR)/est_tables.svh

estimator-tables-check:
	$(PYTHON) -m model.estimator --check $(ESTIMATOR_DIR)/est_tables.svh

estimator-lint: estimator-tables-check
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	    -I$(ESTIMATOR_DIR) --top-module pucch_estimator $(ESTIMATOR_RTL) rtl/wrappers/asic/sram_sdp.sv rtl/wrappers/asic/rom_sp.sv
	yosys -q -p "read_slang -I $(ESTIMATOR_DIR) $(ESTIMATOR_RTL) rtl/wrappers/asic/sram_sdp.sv rtl/wrappers/asic/rom_sp.sv --top pucch_estimator"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	    -I$(ESTIMATOR_DIR) --top-module pucch_estimator_smooth $(ESTIMATOR_SMOOTH_RTL) \
	    rtl/wrappers/asic/sram_sdp.sv rtl/wrappers/asic/rom_sp.sv
	yosys -q -p "read_slang -I $(ESTIMATOR_DIR) $(ESTIMATOR_SMOOTH_RTL) rtl/wrappers/asic/sram_sdp.sv rtl/wrappers/asic/rom_sp.sv --top pucch_estimator_smooth"

estimator-test: estimator-tables-check
	$(PYTHON) -m pytest -q tests/estimator

# ============================================================================
# Out-of-context synthesis, placement and routing
# ============================================================================

# Synthesis with the hierarchy kept, for the cell count of each submodule
estimator-hier: estimator-tables-check
	mkdir -p $(ESTIMATOR_BUILD)/hier
	yosys -q -l $(ESTIMATOR_BUILD)/hier/yosys.log \
	    -p "read_slang --keep-hierarchy -I $(ESTIMATOR_DIR) $(ESTIMATOR_RTL) rtl/wrappers/fpga/sram_sdp.sv rtl/wrappers/fpga/rom_sp.sv --top pucch_estimator; \
	    synth_ecp5 -nowidelut -noflatten -top pucch_estimator; \
	    tee -o $(ESTIMATOR_BUILD)/hier/utilization.txt stat"
	grep -E "^=== |LUT4|CCU2C|TRELLIS_DPR16X4|MULT18X18D|DP16KD" $(ESTIMATOR_BUILD)/hier/utilization.txt

estimator-ooc: estimator-tables-check
	mkdir -p $(ESTIMATOR_BUILD)/ooc
	yosys -q -l $(ESTIMATOR_BUILD)/ooc/yosys.log \
	    -p "read_slang -I $(ESTIMATOR_DIR) $(ESTIMATOR_RTL) rtl/wrappers/fpga/sram_sdp.sv rtl/wrappers/fpga/rom_sp.sv --top pucch_estimator; \
	    synth_ecp5 -nowidelut -top pucch_estimator -json $(ESTIMATOR_BUILD)/ooc/pucch_estimator.json; \
	    tee -o $(ESTIMATOR_BUILD)/ooc/utilization.txt stat"
	printf 'create_clock -period %s -name clk [get_ports clk]\n' \
	    $$(echo "scale=3; 1000 / $(ESTIMATOR_OOC_MHZ)" | bc) > $(ESTIMATOR_BUILD)/ooc/clocks.sdc
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	    --seed $(ESTIMATOR_OOC_SEED) --sdc $(ESTIMATOR_BUILD)/ooc/clocks.sdc \
	    --json $(ESTIMATOR_BUILD)/ooc/pucch_estimator.json --report $(ESTIMATOR_BUILD)/ooc/report.json \
	    -l $(ESTIMATOR_BUILD)/ooc/nextpnr.log
	grep -E "Total (LUT4s|DFFs)" $(ESTIMATOR_BUILD)/ooc/nextpnr.log
	$(PYTHON) -c "import json; r = json.load(open('$(ESTIMATOR_BUILD)/ooc/report.json')); \
	    [print(k, v['used']) for k, v in r['utilization'].items() if v['used']]; \
	    [print(c, round(v['achieved'], 1), 'MHz of', round(v['constraint'], 1)) for c, v in r['fmax'].items()]"

# ============================================================================
# Second algorithm, out of context
# ============================================================================

estimator-smooth-hier: estimator-tables-check
	mkdir -p $(ESTIMATOR_BUILD)/smooth_hier
	yosys -q -l $(ESTIMATOR_BUILD)/smooth_hier/yosys.log \
	    -p "read_slang --keep-hierarchy -I $(ESTIMATOR_DIR) $(ESTIMATOR_SMOOTH_RTL) rtl/wrappers/fpga/sram_sdp.sv rtl/wrappers/fpga/rom_sp.sv --top pucch_estimator_smooth; \
	    synth_ecp5 -nowidelut -noflatten -top pucch_estimator_smooth; \
	    tee -o $(ESTIMATOR_BUILD)/smooth_hier/utilization.txt stat"
	grep -E "^=== |LUT4|CCU2C|TRELLIS_DPR16X4|MULT18X18D|DP16KD" $(ESTIMATOR_BUILD)/smooth_hier/utilization.txt

estimator-smooth-ooc: estimator-tables-check
	mkdir -p $(ESTIMATOR_BUILD)/smooth_ooc
	yosys -q -l $(ESTIMATOR_BUILD)/smooth_ooc/yosys.log \
	    -p "read_slang -I $(ESTIMATOR_DIR) $(ESTIMATOR_SMOOTH_RTL) rtl/wrappers/fpga/sram_sdp.sv rtl/wrappers/fpga/rom_sp.sv --top pucch_estimator_smooth; \
	    synth_ecp5 -nowidelut -top pucch_estimator_smooth -json $(ESTIMATOR_BUILD)/smooth_ooc/pucch_estimator_smooth.json; \
	    tee -o $(ESTIMATOR_BUILD)/smooth_ooc/utilization.txt stat"
	printf 'create_clock -period %s -name clk [get_ports clk]\n' \
	    $$(echo "scale=3; 1000 / $(ESTIMATOR_OOC_MHZ)" | bc) > $(ESTIMATOR_BUILD)/smooth_ooc/clocks.sdc
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	    --seed $(ESTIMATOR_OOC_SEED) --sdc $(ESTIMATOR_BUILD)/smooth_ooc/clocks.sdc \
	    --json $(ESTIMATOR_BUILD)/smooth_ooc/pucch_estimator_smooth.json \
	    --report $(ESTIMATOR_BUILD)/smooth_ooc/report.json -l $(ESTIMATOR_BUILD)/smooth_ooc/nextpnr.log
	grep -E "Total (LUT4s|DFFs)" $(ESTIMATOR_BUILD)/smooth_ooc/nextpnr.log
	$(PYTHON) -c "import json; r = json.load(open('$(ESTIMATOR_BUILD)/smooth_ooc/report.json')); \
	    [print(k, v['used']) for k, v in r['utilization'].items() if v['used']]; \
	    [print(c, round(v['achieved'], 1), 'MHz of', round(v['constraint'], 1)) for c, v in r['fmax'].items()]"
