# ============================================================================
# top.mk : whole-design lint, synthesis, pack, place and route, tests
# ============================================================================

TOP_BUILD := build/top
TOP_SEED  ?= 1

.PHONY: top-lint top-synth top-pack top-place top-pnr top-picture top-test top-test-slow

# ============================================================================
# Lint
# ============================================================================

# Simulation view of the FPGA file list: ASIC wrappers and behavioural I/O models
TOP_IO_MODELS := link_io pll_core pll_sys clock_out
TOP_RTL_FILES := $(shell grep -v '^//' flow/fpga_files.f)
TOP_LINT_FILES := $(subst rtl/wrappers/fpga/,rtl/wrappers/asic/, \
                    $(filter-out $(TOP_IO_MODELS:%=rtl/shell/io/%.sv),$(TOP_RTL_FILES))) \
                  $(TOP_IO_MODELS:%=tests/shell/sim/%.sv) rtl/shell/io/pin_inout.sv rtl/shell/io/sdram_io.sv

top-lint:
	$(PYTHON) scripts/lint_primitives.py
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -DRGMII_BEHAVIORAL -DSDRAM_BEHAVIORAL \
		-Irtl/subsystem/estimator flow/lint_waivers.vlt $(TOP_LINT_FILES) --top-module pucch_top

# ============================================================================
# Synthesis and pack
# ============================================================================

TOP_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
               --lpf constraints/pins.lpf --lpf constraints/timing.lpf

$(TOP_BUILD):
	mkdir -p $@

$(TOP_BUILD)/pucch_top.json: $(TOP_RTL_FILES) rtl/shell/io/pin_inout.sv rtl/shell/io/sdram_io.sv \
                             flow/fpga_files.f flow/synth.tcl | $(TOP_BUILD)
	TOP_BUILD=$(TOP_BUILD) yosys -q -l $(TOP_BUILD)/synth.log -c flow/synth.tcl

top-synth: $(TOP_BUILD)/pucch_top.json

top-pack: top-lint $(TOP_BUILD)/pucch_top.json
	$(PYTHON) scripts/plan_globals.py $(TOP_BUILD)/pucch_top.json
	$(TOP_NEXTPNR) --pack-only --json $(TOP_BUILD)/pucch_top.json --log $(TOP_BUILD)/pack.log
	grep -A 40 "Device utilisation" $(TOP_BUILD)/pack.log

# ============================================================================
# Place and route
# ============================================================================

# Placement and routing run as two steps. The placed netlist carries the
# settings of the placement run, router choice and timing-driven mode included,
# and the routing run takes them from there, so TOP_ROUTER is given to the
# placement step. nextpnr exits non-zero when a clock misses its target, so the
# global check, the report summary and the picture still run and the target
# fails afterwards.
TOP_PLACER ?= static
TOP_ROUTER ?= router1
TOP_GLOBALS := core_clk dec_clk eth_clk sdram_clk_int rgmii_rx_clk \
               u_link.g_group[0].link_clk u_link.g_group[1].link_clk \
               u_rst_glb_core.rst_global

$(TOP_BUILD)/placed.json: $(TOP_BUILD)/pucch_top.json constraints/pins.lpf constraints/timing.lpf
	$(PYTHON) scripts/plan_globals.py $(TOP_BUILD)/pucch_top.json
	$(TOP_NEXTPNR) --placer $(TOP_PLACER) --router $(TOP_ROUTER) --seed $(TOP_SEED) --no-route \
		--json $(TOP_BUILD)/pucch_top.json --write $@ --log $(TOP_BUILD)/place.log

top-place: $(TOP_BUILD)/placed.json

top-pnr: $(TOP_BUILD)/placed.json
	status=0; $(TOP_NEXTPNR) --no-pack --no-place \
		--json $(TOP_BUILD)/placed.json --write $(TOP_BUILD)/routed.json \
		--textcfg $(TOP_BUILD)/pucch_top.config --report $(TOP_BUILD)/pnr_report.json \
		--log $(TOP_BUILD)/route.log || status=$$?; \
	$(PYTHON) scripts/check_globals.py $(TOP_BUILD)/place.log $(TOP_BUILD)/route.log \
		$(TOP_GLOBALS:%=--require %) || status=1; \
	$(PYTHON) scripts/pnr_summary.py $(TOP_BUILD)/pnr_report.json || status=1; \
	$(PYTHON) tests/top/placement_picture.py $(TOP_BUILD)/routed.json runs/top-placement.png || status=1; \
	exit $$status

top-picture:
	$(PYTHON) tests/top/placement_picture.py $(TOP_BUILD)/routed.json runs/top-placement.png

# ============================================================================
# Tests
# ============================================================================

top-test:
	$(PYTHON) -m pytest -q tests/top -m "not slow"

top-test-slow:
	$(PYTHON) -m pytest -q tests/top -m slow -n $(JOBS)
