# ============================================================================
# test_wrappers.py : block RAM mapping and clock-gate behavior of the wrappers
# ============================================================================

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FPGA = ROOT / "rtl" / "wrappers" / "fpga"
ASIC = ROOT / "rtl" / "wrappers" / "asic"
BUILD = ROOT / "build" / "shell" / "wrappers"


def synthesize(module, depth, width):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    log = BUILD / f"{module}_{depth}x{width}.log"
    script = (f"read_verilog -sv {FPGA / (module + '.sv')}; "
              f"chparam -set DEPTH {depth} -set WIDTH {width} {module}; "
              f"synth_ecp5 -nowidelut -top {module}; stat")
    run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=120)
    log.write_text(run.stdout + run.stderr)
    assert run.returncode == 0, f"yosys failed, see {log}"
    return run.stdout


def cell_counts(text):
    block = text[text.rindex("Printing statistics"):]
    assert re.search(r"^\s+\d+ cells$", block, re.M), "no cell count in the yosys statistics"
    return {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)$", block, re.M)}


def mapped_blocks(text):
    return re.findall(r"mapping memory \S+ via \$__(\w+?)_\b", text)


# ----------------------------------------------------------------------------
# Block RAM mapping
# ----------------------------------------------------------------------------

# (module, depth, width, logical block, block count, LUT4 limit)
SHAPES = [
    ("sram_sdp",    512,  36, "PDPW16KD", 1, 0),
    ("sram_sdp_2c", 512,  36, "PDPW16KD", 1, 0),
    ("sram_sdp",    4608, 36, "PDPW16KD", 9, 400),
    ("sram_sdp",    1024, 18, "DP16KD",   1, 0),
    ("sram_sdp_2c", 2048, 9,  "DP16KD",   1, 0),
    ("sram_sp",     512,  36, "PDPW16KD", 1, 4),
    ("sram_sp",     2048, 32, "DP16KD",   4, 4),
    ("sram_tdp",    1024, 18, "DP16KD",   1, 4),
    ("sram_tdp_2c", 2048, 9,  "DP16KD",   1, 4),
]


@pytest.mark.parametrize("module,depth,width,block,count,lut_limit", SHAPES)
def test_block_ram_mapping(module, depth, width, block, count, lut_limit):
    text = synthesize(module, depth, width)
    assert mapped_blocks(text) == [block]
    cells = cell_counts(text)
    assert cells.get("DP16KD", 0) == count
    assert cells.get("LUT4", 0) <= lut_limit
    assert cells.get("TRELLIS_FF", 0) <= 8


# ----------------------------------------------------------------------------
# Simulation of both sets
# ----------------------------------------------------------------------------

def simulate(directory, tag):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [directory / f"{name}.sv" for name in ("sram_sdp", "sram_sp", "sram_tdp", "cg_wrap")]
    image = BUILD / f"tb_wrappers_{tag}"
    subprocess.run(["iverilog", "-g2012", "-o", str(image), str(ROOT / "tests" / "shell" / "tb_wrappers.sv"),
                    *map(str, sources)], check=True, timeout=60)
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=60)
    match = re.search(r"wrapper check: (\d+) errors, (\d+) gated edges, last (\S+)", run.stdout)
    assert match, run.stdout + run.stderr
    return match


@pytest.mark.parametrize("directory", [ASIC, FPGA], ids=["asic", "fpga"])
def test_wrapper_behavior(directory):
    match = simulate(directory, directory.name)
    assert int(match.group(1)) == 0
    assert int(match.group(2)) > 500


def test_wrapper_check_catches_late_read(tmp_path):
    broken = tmp_path / "broken"
    broken.mkdir()
    for name in ("sram_sp", "sram_tdp", "cg_wrap"):
        shutil.copy(ASIC / f"{name}.sv", broken)
    text = (ASIC / "sram_sdp.sv").read_text()
    assert "read_word <= mem[rd_addr];" in text
    text = text.replace("read_word <= mem[rd_addr];", "read_word <= mem[rd_addr ^ 1'b1];")
    (broken / "sram_sdp.sv").write_text(text)
    match = simulate(broken, "broken")
    assert int(match.group(1)) > 0
