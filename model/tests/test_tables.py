import math
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

import tables
from tables import LNE, LNF, LOGISTIC, LOGIT, SEED, TANH


def test_formulas_at_known_points():
    assert TANH[0] == 0 and TANH[127] == 127 and TANH[-128] == -127
    assert TANH[16] == round(127 * math.tanh(1))
    assert LOGISTIC[0] == 128 and LOGISTIC[127] == 255 and LOGISTIC[-128] == 0
    assert LOGIT[128] == 0 and LOGIT[1] == -89 and LOGIT[255] == 89 and LOGIT[0] == LOGIT[1]
    assert [LNE[e] for e in (7, 16)] == [33, 133]
    assert LNE[6] == 0 and LNE[17] == 0
    assert LNF[0] == 0 and LNF[63] == 11
    assert SEED[0] == 65408 and SEED[255] == 32800


def test_symmetry():
    assert all(TANH[ap] == -TANH[-ap] for ap in range(-127, 128))
    assert all(LOGIT[pi] == -LOGIT[256 - pi] for pi in range(1, 256))
    assert all(LOGISTIC[l] + LOGISTIC[-l] in (255, 256) for l in range(1, 128))


def test_monotonic():
    assert all(TANH[k] <= TANH[k + 1] for k in range(-128, 127))
    assert all(LOGISTIC[k] <= LOGISTIC[k + 1] for k in range(-128, 127))
    assert all(LOGIT[k] <= LOGIT[k + 1] for k in range(1, 255))
    assert all(SEED[k] > SEED[k + 1] for k in range(255))


def test_package_is_current():
    result = subprocess.run([sys.executable, str(Path(tables.__file__)), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_package_matches_tables(tmp_path):
    simulator = shutil.which("iverilog")
    assert simulator, "iverilog is needed to simulate the table package"
    bench = tmp_path / "tables_tb.sv"
    bench.write_text("""
module tables_tb;
  import ine_tables_pkg::*;
  initial begin
    for (int k = 0; k < 256; k++) begin
      $display("tanh %0d %0d", $signed(8'(k)), tanh_lut(8'(k)));
      $display("logistic %0d %0d", $signed(8'(k)), logistic_lut(8'(k)));
      $display("logit %0d %0d", k, logit_lut(8'(k)));
      $display("seed %0d %0d", k, seed_lut(8'(k)));
    end
    for (int k = 0; k < 32; k++) $display("lne %0d %0d", k, lne_lut(5'(k)));
    for (int k = 0; k < 64; k++) $display("lnf %0d %0d", k, lnf_lut(6'(k)));
    $finish;
  end
endmodule
""")
    binary = tmp_path / "tables_tb.vvp"
    subprocess.run([simulator, "-g2012", "-o", str(binary), str(tables.PACKAGE), str(bench)], check=True)
    lines = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                           check=True).stdout.split("\n")

    expected = {"tanh": TANH, "logistic": LOGISTIC, "logit": LOGIT, "seed": SEED, "lne": LNE, "lnf": LNF}
    seen = 0
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] in expected:
            assert expected[fields[0]][int(fields[1])] == int(fields[2]), line
            seen += 1
    assert seen == 4 * 256 + 32 + 64


@pytest.mark.parametrize("table", [TANH, LOGISTIC, LOGIT, LNE, LNF, SEED])
def test_tables_are_integers(table):
    assert all(isinstance(value, int) for value in table.values())
