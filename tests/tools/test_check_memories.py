# ============================================================================
# test_check_memories.py : inferred memories above the wrappers are caught
# ============================================================================

import shutil
import subprocess
import sys

import pytest

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "check_memories.py"
CASE = ROOT / "tests" / "cases" / "memory_probe"


def synthesize(tmp_path, top, *files):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    json = tmp_path / f"{top}.json"
    listing = tmp_path / f"{top}_memories.txt"
    sources = " ".join(str(path.relative_to(ROOT)) for path in files)
    subprocess.run(["yosys", "-q", "-p", f"read_slang {sources} --top {top}; synth_ecp5 -top {top} -run :map_ram; "
                    f"tee -q -o {listing} printattrs t:$mem_v2; synth_ecp5 -top {top} -run map_ram: -json {json}"],
                   cwd=ROOT, check=True, timeout=300)
    return json, listing


def check(json, listing):
    return subprocess.run([sys.executable, str(SCRIPT), str(json), str(listing)], cwd=ROOT, capture_output=True,
                          text=True, timeout=60)


def test_wrapped_rom_passes(tmp_path):
    result = check(*synthesize(tmp_path, "wrapped_table", CASE / "wrapped_table.sv",
                               ROOT / "rtl/wrappers/fpga/rom_sp.sv"))
    assert result.returncode == 0, result.stdout
    assert "DP16KD" in result.stdout


def test_inferred_rom_fails(tmp_path):
    result = check(*synthesize(tmp_path, "inferred_table", CASE / "inferred_table.sv"))
    assert result.returncode == 1
    assert "inferred_table.sv" in result.stdout


def test_netlist_without_memory_fails(tmp_path):
    json = tmp_path / "empty.json"
    json.write_text('{"modules": {"top": {"cells": {}}}}')
    listing = tmp_path / "memories.txt"
    listing.write_text("")
    assert check(json, listing).returncode == 1


def test_unknown_origin_fails(tmp_path):
    json = tmp_path / "one.json"
    json.write_text('{"modules": {"top": {"cells": {"u_other.mem.0.0": {"type": "DP16KD"}}}}}')
    listing = tmp_path / "memories.txt"
    listing.write_text('u_rom.mem\n  (* src="rtl/wrappers/fpga/rom_sp.sv:16.49" *)\n')
    result = check(json, listing)
    assert result.returncode == 1
    assert "matches no memory" in result.stdout


def test_missing_netlist_fails(tmp_path):
    listing = tmp_path / "memories.txt"
    listing.write_text("")
    assert check(tmp_path / "absent.json", listing).returncode == 1


def test_waived_inferred_rom_passes_and_stale_waiver_fails(tmp_path):
    json, listing = synthesize(tmp_path, "inferred_table", CASE / "inferred_table.sv")
    waivers = tmp_path / "waivers.tsv"
    waivers.write_text("# probe\ntable_rom\tprobe table written as an array\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(json), str(listing), "--waivers", str(waivers)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout
    assert "listed miss" in result.stdout

    waivers.write_text("table_rom\tprobe table written as an array\nu_gone.mem\tno longer present\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(json), str(listing), "--waivers", str(waivers)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "waiver u_gone.mem matches no memory cell" in result.stdout

    waivers.write_text("table_rom\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(json), str(listing), "--waivers", str(waivers)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1


def test_instantiated_block_judged_by_its_source(tmp_path):
    json = tmp_path / "one.json"
    listing = tmp_path / "memories.txt"
    listing.write_text("")
    json.write_text('{"modules": {"top": {"cells": {"u_ram.g_tile[0].block": {"type": "DP16KD", '
                    '"attributes": {"src": "rtl/wrappers/fpga/sram_sdp.sv:102.15"}}}}}}')
    assert check(json, listing).returncode == 0
    json.write_text('{"modules": {"top": {"cells": {"u_ram.block": {"type": "DP16KD", '
                    '"attributes": {"src": "rtl/subsystem/grid/grid_unit.sv:12.3"}}}}}}')
    result = check(json, listing)
    assert result.returncode == 1
    assert "grid_unit.sv" in result.stdout
