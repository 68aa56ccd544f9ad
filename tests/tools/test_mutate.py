# ============================================================================
# test_mutate.py : planted-fault check fails on an escaped fault
# ============================================================================

import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "mutate.py"
HEADER = "id\tfile\tline\toperator\tanchor\toriginal\treplacement\tcheck\n"


def run_table(tmp_path, rows):
    table = tmp_path / "faults.tsv"
    table.write_text(HEADER + "".join("\t".join(row) + "\n" for row in rows))
    return subprocess.run([sys.executable, str(SCRIPT), "run", "--table", str(table)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_escaped_fault_fails(tmp_path):
    line = "assign comb_grid_gnt = comb_grid_req && !est_grid_req;"
    result = run_table(tmp_path, [["X001", "rtl/subsystem/grid/grid_unit.sv", "1", "negation",
                                   line, line, line.replace("!", ""), "true"]])
    assert result.returncode != 0
    assert "MISSED" in result.stdout


def test_lost_line_fails(tmp_path):
    result = run_table(tmp_path, [["X002", "rtl/subsystem/grid/grid_unit.sv", "1", "negation",
                                   "no such line", "no such line", "x", "false"]])
    assert result.returncode != 0
    assert "line lost" in result.stdout


def test_caught_fault_passes(tmp_path):
    line = "assign comb_grid_gnt = comb_grid_req && !est_grid_req;"
    result = run_table(tmp_path, [["X003", "rtl/subsystem/grid/grid_unit.sv", "1", "negation",
                                   line, line, line.replace("!", ""),
                                   "! grep -q 'comb_grid_req && est_grid_req' rtl/subsystem/grid/grid_unit.sv"]])
    assert result.returncode == 0, result.stdout


def test_equivalent_fault_is_not_run(tmp_path):
    line = "assign comb_grid_gnt = comb_grid_req && !est_grid_req;"
    (tmp_path / "faults_equivalent.tsv").write_text("id\treason\nX004\tshown equivalent\n"
                                                    "X005\tshown equivalent\n")
    result = run_table(tmp_path, [["X004", "rtl/subsystem/grid/grid_unit.sv", "1", "negation",
                                   line, line, line.replace("!", ""), "true"]])
    assert result.returncode == 0 and "equivalent, not run" in result.stdout, result.stdout

    # an equivalent fault whose line is gone still fails
    result = run_table(tmp_path, [["X005", "rtl/subsystem/grid/grid_unit.sv", "1", "negation",
                                   "no such line", "no such line", "x", "true"]])
    assert result.returncode != 0 and "line lost" in result.stdout


def test_empty_table_fails(tmp_path):
    result = run_table(tmp_path, [])
    assert result.returncode != 0
