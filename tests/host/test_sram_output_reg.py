# ============================================================================
# test_sram_output_reg.py : output-register option of the SRAM wrappers
# ============================================================================

import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
ASIC = ROOT / "rtl" / "wrappers" / "asic"
FPGA = ROOT / "rtl" / "wrappers" / "fpga"
BUILD = ROOT / "build" / "host" / "output_reg"
WRAPPERS = ("sram_sdp", "sram_sdp_2c", "sram_sp", "sram_tdp", "sram_tdp_2c")


def require(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            pytest.fail(f"required tool '{tool}' is not on PATH")


# ----------------------------------------------------------------------------
# Cycle behavior of the ASIC models
# ----------------------------------------------------------------------------

def simulate(folder, tag):
    require("iverilog", "vvp")
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"tb_{tag}"
    sources = [str(folder / f"{name}.sv") for name in WRAPPERS]
    subprocess.run(["iverilog", "-g2012", "-o", str(image),
                    str(ROOT / "tests" / "host" / "tb_sram_output_reg.sv"), *sources],
                   check=True, timeout=120)
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=120)
    match = re.search(r"output register check: (\d+) errors in (\d+) checks", run.stdout)
    assert match, run.stdout + run.stderr
    return int(match.group(1)), int(match.group(2))


def test_registered_output_is_one_clock_later():
    errors, checks = simulate(ASIC, "asic")
    assert checks > 10000
    assert errors == 0


def test_latency_check_catches_a_missing_register(tmp_path):
    for name in WRAPPERS:
        shutil.copy(ASIC / f"{name}.sv", tmp_path)
    path = tmp_path / "sram_sdp_2c.sv"
    text = path.read_text()
    assert "rd_data <= read_word;" in text
    path.write_text(text.replace("always_ff @(posedge rd_clk)\n            rd_data <= read_word;",
                                 "always_comb\n            rd_data = read_word;"))
    errors, _ = simulate(tmp_path, "broken")
    assert errors > 0


# ----------------------------------------------------------------------------
# FPGA block RAM cells
# ----------------------------------------------------------------------------

def dp16kd_declaration(folder):
    """DP16KD is declared only in yosys's simulation library, cut out here."""
    require("yosys", "yosys-config")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    library = Path(datdir) / "lattice" / "cells_sim_ecp5.v"
    text = library.read_text()
    match = re.search(r"^module DP16KD\(.*?^endmodule", text, re.M | re.S)
    assert match, f"no DP16KD declaration in {library}"
    path = folder / "dp16kd_cell.v"
    path.write_text("(* blackbox *)\n" + match.group(0) + "\n")
    return path


def block_cells(source, module, depth, width, registered, folder):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{module}_{depth}x{width}_{registered}.json"
    script = (f"read_slang -v {dp16kd_declaration(folder)} --empty-blackboxes "
              f"-G DEPTH={depth} -G WIDTH={width} -G OUTPUT_REG={registered} --top {module} {source}; "
              f"synth_ecp5 -top {module} -json {netlist}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    assert run.returncode == 0, run.stdout[-2000:] + run.stderr[-2000:]
    design = json.loads(netlist.read_text())["modules"][module]

    # Name each net bit by the wrapper port it belongs to, other nets are internal
    ports = {}
    for name, port in design["ports"].items():
        for index, bit in enumerate(port["bits"]):
            ports[bit] = f"{name}[{index}]"

    cells = []
    for _, cell in sorted(design["cells"].items()):
        if cell["type"] != "DP16KD":
            continue
        pins = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            pins[pin] = ("0" if bit == "x" else bit) if isinstance(bit, str) else ports.get(bit, "internal")
        parameters = {key: value for key, value in cell["parameters"].items()
                      if not key.startswith("INITVAL") and not key.endswith("MUX")
                      and key not in ("INIT_DATA", "WID")}
        cells.append((parameters, pins))
    return cells


def differences(inferred, instantiated):
    found = []
    if len(inferred) != len(instantiated):
        return [f"{len(inferred)} inferred blocks against {len(instantiated)}"]
    for number, ((inferred_parameters, inferred_pins), (parameters, pins)) in enumerate(
            zip(inferred, instantiated)):
        if parameters.get("REGMODE_A") != "OUTREG" or parameters.get("REGMODE_B") != "OUTREG":
            found.append(f"block {number}: no output register")
        for key in set(inferred_parameters) | set(parameters):
            if key.startswith("REGMODE") or key.startswith("WRITEMODE"):
                continue
            if inferred_parameters.get(key) != parameters.get(key):
                found.append(f"block {number}: {key} {inferred_parameters.get(key)} {parameters.get(key)}")
        for pin in set(inferred_pins) | set(pins):
            # The 36-bit mode leaves port A's output enable low when it is unused
            if pin == "OCEA" and parameters.get("DATA_WIDTH_A") in (36, "00000000000000000000000000100100"):
                continue
            if inferred_pins.get(pin) != pins.get(pin):
                found.append(f"block {number}: pin {pin} {inferred_pins.get(pin)} {pins.get(pin)}")
    return found


# Shapes where the wrapper picks the block width that yosys picks when inferring
SHAPES = [
    ("sram_sdp",    512,  36),
    ("sram_sdp",    1024, 32),
    ("sram_sdp_2c", 2048, 9),
    ("sram_sdp_2c", 128,  32),
    ("sram_sdp_2c", 4096, 4),
    ("sram_sp",     1024, 18),
    ("sram_tdp",    1024, 18),
    ("sram_tdp",    2048, 9),
    ("sram_tdp_2c", 1024, 18),
]


@pytest.mark.parametrize("module,depth,width", SHAPES)
def test_output_register_blocks_match_inferred_blocks(module, depth, width):
    folder = BUILD / "cells"
    source = FPGA / f"{module}.sv"
    inferred = block_cells(source, module, depth, width, 0, folder)
    instantiated = block_cells(source, module, depth, width, 1, folder)
    assert inferred, "no block RAM inferred"
    assert differences(inferred, instantiated) == []


def test_cell_check_catches_a_swapped_address_pin(tmp_path):
    text = (FPGA / "sram_sdp.sv").read_text()
    swapped = text.replace(".ADB4 (read_address[4])", ".ADB4 (read_address[5])")
    swapped = swapped.replace(".ADB5 (read_address[5])", ".ADB5 (read_address[4])")
    assert swapped != text
    broken = tmp_path / "sram_sdp.sv"
    broken.write_text(swapped)
    inferred = block_cells(FPGA / "sram_sdp.sv", "sram_sdp", 512, 36, 0, tmp_path)
    instantiated = block_cells(broken, "sram_sdp", 512, 36, 1, tmp_path)
    found = differences(inferred, instantiated)
    assert any("ADB4" in item for item in found) and any("ADB5" in item for item in found)
