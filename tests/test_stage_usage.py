# ----------------------------------------------------------------------------
# test_stage_usage.py
# Stage time and memory table on small logs
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "stage_usage.py"
sys.path.insert(0, str(SCRIPT.parent))

from stage_usage import STOCK_STAGES

LINE = "Elapsed time: {}[h:]min:sec. CPU time: user 10.00 sys 1.00 (250%). Peak memory: {}KB.\n"


def write_logs(folder, route_kb=20_000_000, route_line=None):
    for stage in STOCK_STAGES:
        line = LINE.format("1:02.50", 1_000_000)
        if stage == "5_2_route":
            line = route_line or LINE.format("2:34:30", route_kb)
        (folder / f"{stage}.log").write_text("[INFO] stage\n" + line)
    (folder / "5_4_4_swap.time").write_text(LINE.format("0:45.00", 2_000_000))


def run(folder, bound="38"):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--bound-gb", bound],
                          capture_output=True, text=True)


def test_under_bound(tmp_path):
    write_logs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "5_2_route                2:34:30" in result.stdout
    assert "5_4_4_swap" in result.stdout
    assert "PASS" in result.stdout.splitlines()[-1]


def test_over_bound(tmp_path):
    write_logs(tmp_path, route_kb=48_838_200)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL 5_2_route: peak memory 48.8 GB over the bound of 38 GB" in result.stdout


def test_missing_stage(tmp_path):
    write_logs(tmp_path)
    (tmp_path / "4_1_cts.log").write_text("[INFO] killed\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL 4_1_cts: no elapsed time and peak memory" in result.stdout


def test_unparsed_line(tmp_path):
    write_logs(tmp_path, route_line="Elapsed time: Peak memory: lots\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout
