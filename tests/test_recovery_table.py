import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "recovery_table.py"

# A recovery report in the layout of flow/scripts/recover_leakage.tcl, with
# the shift-mode section of flow/scripts/mode_timing.tcl.
REPORT = """Leakage recovery of demo in /tmp/run, judged in the functional mode
Margins: setup 15 ps, hold 15 ps. Batch 250 cells. 143 s.

VT MIX             before                  after
                   cells    share  area    cells    share  area
SLVT                 3249   16.2%   18.6%     1041    5.2%    6.3%
LVT                  2907   14.5%   22.0%     3679   18.4%   28.1%
RVT                 13841   69.2%   59.3%    15277   76.4%   65.6%
total               19997                   19997

TIMING (ps)        before                  after
                   WNS       TNS           WNS       TNS
setup slow             15.5       0.0          15.0       0.0
hold slow              29.1       0.0          29.1       0.0
setup fast            323.6       0.0         323.6       0.0
hold fast              11.3       0.0          11.3       0.0

LEAKAGE AT typical (nW)   before      after
SLVT                      38536.3    12796.1
total                     45125.7    20563.3  (-54.4%)

TIMING IN SHIFT MODE (ps, scan_en left free)
                   before                  after
                   WNS       TNS           WNS       TNS
setup slow           9126.0       0.0        9126.0       0.0
hold slow              29.1       0.0          29.1       0.0
setup fast           9354.6       0.0        9354.6       0.0
hold fast              12.2       0.0          -1.5      -3.0
"""


def run(tmp_path, text):
    report = tmp_path / "6_recover.rpt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--run", "demo_recovered", "--commit", "abc1234",
                           f"demo={report}"], capture_output=True, text=True)


def test_report_gives_rows(tmp_path):
    result = run(tmp_path, REPORT)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert "run demo_recovered at commit abc1234" in lines[0]
    before = next(line for line in lines if line.startswith("demo") and " before " in line).split()
    after = next(line for line in lines if line.startswith("demo") and " after " in line).split()
    assert before[2:8] == ["16.2", "%", "14.5", "%", "69.2", "%"]
    assert "+15.5" in before and "+11.3" in before and "+12.2" in before and before[-1] == "45.13"
    assert "+15.0" in after and "-1.5" in after and "-3.0" in after and after[-1] == "20.56"


def test_report_without_shift_section_fails(tmp_path):
    text = REPORT[:REPORT.index("TIMING IN SHIFT MODE")]
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "RECOVERY TABLE FAIL" in result.stderr and "no TIMING IN SHIFT MODE section" in result.stderr


def test_unparsed_timing_line_fails(tmp_path):
    result = run(tmp_path, REPORT.replace("hold fast              11.3", "hold fast              n/a"))
    assert result.returncode == 1
    assert "unparsed line" in result.stderr or "is not a number" in result.stderr


def test_missing_hold_row_fails(tmp_path):
    text = REPORT.replace("hold fast              12.2       0.0          -1.5      -3.0\n", "")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "no hold fast row in the shift mode" in result.stderr
