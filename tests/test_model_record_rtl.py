import shutil
import subprocess
from pathlib import Path

import numpy as np

from model.binning import record_update

ROOT = Path(__file__).resolve().parent.parent

BENCH = """
module record_bench;
  import ets_pkg::*;
  integer vectors, results, status;
  logic [71:0] record, updated;
  logic [11:0] sample;
  initial begin
    vectors = $fopen("%(vectors)s", "r");
    results = $fopen("%(results)s", "w");
    while (!$feof(vectors)) begin
      status = $fscanf(vectors, "%%h %%h\\n", record, sample);
      if (status == 2) begin
        updated = record_update(record, sample);
        $fdisplay(results, "%%h", updated);
      end
    end
    $fclose(results);
    $finish;
  end
endmodule
"""


def test_record_update_matches_package_function(tmp_path):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "iverilog and vvp are needed"
    rng = np.random.default_rng(8)
    cases = [(0, 0), (0, 4095), (0, 1234)]
    for _ in range(400):
        total = int(rng.integers(0, 1 << 28))
        count = int(rng.integers(0, 1 << 16))
        minimum_n = int(rng.integers(0, 4096))
        maximum = int(rng.integers(0, 4096))
        record = (maximum << 56) | (minimum_n << 44) | (count << 28) | total
        cases.append((record, int(rng.integers(0, 4096))))
    vectors = tmp_path / "vectors.txt"
    results = tmp_path / "results.txt"
    vectors.write_text("".join(f"{r:018x} {s:03x}\n" for r, s in cases))
    bench = tmp_path / "bench.sv"
    bench.write_text(BENCH % {"vectors": vectors, "results": results})
    binary = tmp_path / "bench.vvp"
    subprocess.run([iverilog, "-g2012", "-o", str(binary), str(ROOT / "rtl/pkg/ets_pkg.sv"),
                    str(bench)], check=True, timeout=120)
    subprocess.run([vvp, "-n", str(binary)], check=True, timeout=120, capture_output=True)
    got = [int(line, 16) for line in results.read_text().split()]
    assert len(got) == len(cases)
    for (record, sample), value in zip(cases, got):
        assert value == record_update(record, sample), (hex(record), sample)
