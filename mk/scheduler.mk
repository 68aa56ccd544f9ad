# ============================================================================
# scheduler.mk : scheduler, release and testbench vectors
# ============================================================================

SCHEDULER_BUILD := build/scheduler
SCHEDULER_RTL   := rtl/subsystem/pucch_pkg.sv rtl/subsystem/scheduler/sched_pkg.sv \
                   rtl/subsystem/scheduler/slot_scheduler.sv rtl/subsystem/release/result_release.sv
SCHEDULER_RAMS  := rtl/wrappers/asic/sram_tdp.sv rtl/wrappers/asic/sram_sdp.sv \
                   rtl/wrappers/asic/sram_sdp_2c.sv
SCHEDULER_FPGA  := rtl/wrappers/fpga/sram_tdp.sv rtl/wrappers/fpga/sram_sdp.sv \
                   rtl/wrappers/fpga/sram_sdp_2c.sv
CASE_FILES      := $(sort $(wildcard tests/cases/*.json))

.PHONY: vectors scheduler-lint scheduler-test scheduler-test-slow scheduler-ooc

vectors:
	$(PYTHON) -m model.vectors $(CASE_FILES) --out build/vectors

scheduler-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
	    $(SCHEDULER_RAMS) $(filter-out %result_release.sv,$(SCHEDULER_RTL)) --top-module slot_scheduler
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
	    $(SCHEDULER_RAMS) $(filter-out %slot_scheduler.sv,$(SCHEDULER_RTL)) --top-module result_release
	yosys -q -p "read_slang -D SYNTHESIS $(SCHEDULER_FPGA) $(SCHEDULER_RTL) \
	    --top slot_scheduler --top result_release"

scheduler-test:
	$(PYTHON) -m pytest -q tests/scheduler -m "not slow"

scheduler-test-slow:
	$(PYTHON) -m pytest -q tests/scheduler -m slow

# ============================================================================
# Out-of-context synthesis, placement and routing
# ============================================================================

# Each unit is placed and routed alone with core_clk a third above 46.08 MHz,
# and the release's dec_clk a third above 61.44 MHz. `make -k scheduler-ooc`
# runs the second unit when the first misses.
SCHEDULER_OOC        := $(SCHEDULER_BUILD)/ooc
SCHEDULER_OOC_CORE   ?= 61.4
SCHEDULER_OOC_DEC    ?= 81.9
SCHEDULER_OOC_SEED   ?= 1
SCHEDULER_OOC_PLACER ?= static

SCHEDULER_OOC_SRC_slot_scheduler := $(filter-out %result_release.sv,$(SCHEDULER_RTL))
SCHEDULER_OOC_SRC_result_release := $(filter-out %slot_scheduler.sv,$(SCHEDULER_RTL))

SCHEDULER_OOC_UNITS := $(addprefix scheduler-ooc-,slot_scheduler result_release)

.PHONY: $(SCHEDULER_OOC_UNITS)

scheduler-ooc: $(SCHEDULER_OOC_UNITS)

$(SCHEDULER_OOC_UNITS): scheduler-ooc-%:
	mkdir -p $(SCHEDULER_OOC)/$*
	yosys -q -l $(SCHEDULER_OOC)/$*/yosys.log -p "read_slang -D SYNTHESIS $(SCHEDULER_FPGA) \
	    $(SCHEDULER_OOC_SRC_$*) --top $*; \
	    synth_ecp5 -nowidelut -top $* -run :map_luts; \
	    techmap -map +/lattice/latches_map.v; abc -lut 4 -dress; clean; \
	    synth_ecp5 -nowidelut -top $* -run map_cells: -json $(SCHEDULER_OOC)/$*/$*.json; \
	    tee -o $(SCHEDULER_OOC)/$*/utilization.txt stat"
	printf 'create_clock -period %s -name clk [get_ports clk]\n' \
	    $$(echo "scale=3; 1000 / $(SCHEDULER_OOC_CORE)" | bc) > $(SCHEDULER_OOC)/$*/clocks.sdc
	if [ $* = result_release ]; then \
	    printf 'create_clock -period %s -name dec_clk [get_ports dec_clk]\n' \
	        $$(echo "scale=3; 1000 / $(SCHEDULER_OOC_DEC)" | bc) >> $(SCHEDULER_OOC)/$*/clocks.sdc; \
	fi
	rm -f $(SCHEDULER_OOC)/$*/report.json $(SCHEDULER_OOC)/$*/summary.txt
	status=0; nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context \
	    --placer $(SCHEDULER_OOC_PLACER) --seed $(SCHEDULER_OOC_SEED) --sdc $(SCHEDULER_OOC)/$*/clocks.sdc \
	    --json $(SCHEDULER_OOC)/$*/$*.json --report $(SCHEDULER_OOC)/$*/report.json \
	    -l $(SCHEDULER_OOC)/$*/nextpnr.log || status=$$?; \
	$(PYTHON) scripts/pnr_summary.py $(SCHEDULER_OOC)/$*/report.json \
	    > $(SCHEDULER_OOC)/$*/summary.txt || status=1; \
	cat $(SCHEDULER_OOC)/$*/summary.txt; \
	exit $$status
