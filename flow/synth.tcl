# ============================================================================
# synth.tcl : yosys synthesis of the FPGA top level
# ============================================================================

yosys -import

set datdir [exec yosys-config --datdir]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Tristate pins go through the Verilog frontend, everything else through slang
read_verilog -sv rtl/shell/io/pin_inout.sv
read_verilog -sv rtl/shell/io/sdram_io.sv

# DP16KD is declared only in the simulation library, which slang cannot read
# whole, so its declaration is cut out for the output-register RAMs
set dp16kd_text [exec sed -n {/^module DP16KD(/,/^endmodule/p} $datdir/lattice/cells_sim_ecp5.v]
if {![string match "*endmodule" $dp16kd_text]} {
    error "no DP16KD declaration in $datdir/lattice/cells_sim_ecp5.v"
}
set dp16kd_file [file tempfile dp16kd_path dp16kd_cell.v]
puts $dp16kd_file "(* blackbox *)\n$dp16kd_text"
close $dp16kd_file

read_slang -v $datdir/lattice/cells_bb_ecp5.v -v $dp16kd_path --empty-blackboxes -I rtl/subsystem/estimator \
    -f flow/fpga_files.f --top pucch_top
file delete $dp16kd_path

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------

if {[info exists ::env(TOP_BUILD)]} {
    set build $::env(TOP_BUILD)
} elseif {[info exists ::env(SHELL_BUILD)]} {
    set build $::env(SHELL_BUILD)
} else {
    set build build/top
}

# The LUT step uses the classic ABC mapper. The default abc9 step ran for more
# than 15 minutes on the flat design, which the CI pack step cannot afford.
synth_ecp5 -nowidelut -top pucch_top -run :map_ram

# Memories with the source line of their array, read by check_memories.py
tee -q -o $build/memories.txt printattrs {t:$mem_v2}

synth_ecp5 -nowidelut -top pucch_top -run map_ram:map_luts
techmap -map +/lattice/latches_map.v
abc -lut 4 -dress
clean
synth_ecp5 -nowidelut -top pucch_top -run map_cells: -json $build/pucch_top.json

tee -o $build/synth_stat.txt stat
