import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "current_sum.py"
CASES = ROOT / "tests" / "cases" / "current"


def copy(tmp_path):
    shutil.copytree(CASES, tmp_path / "runs")
    return tmp_path / "runs"


def run(runs):
    return subprocess.run([sys.executable, str(SCRIPT), str(runs / "tile"), str(runs / "top"),
                           "--config", str(runs / "mlp_top.toml")], capture_output=True, text=True)


def edit(path, old, new, count=1):
    text = path.read_text()
    assert text.count(old) >= count
    path.write_text(text.replace(old, new, count))


def test_sum_of_parts_passes(tmp_path):
    result = run(copy(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "top tiles 8 x 8 mW = 64 mW" in result.stdout
    assert "sum 164 mW" in result.stdout
    assert "sum current 234.3 mA at 0.7 V" in result.stdout
    assert "IR VDD solution holds all 23 tiles and SRAMs" in result.stdout
    assert result.stdout.strip().endswith("CURRENT PASS")


def test_tiles_left_out_of_ir_fail(tmp_path):
    runs = copy(tmp_path)
    # Own cells and SRAMs only: 10 + 60 + 30 mW
    edit(runs / "top" / "ir" / "VDD.log", "Total power      : 1.64e-01 W", "Total power      : 1.00e-01 W")
    result = run(runs)
    assert result.returncode == 1
    assert "IR VDD total 100 mW, -39.02% against the sum, off" in result.stdout
    assert "CURRENT FAIL: the IR analysis of VDD does not draw the sum" in result.stdout
    assert result.stdout.strip().endswith("CURRENT FAIL")


def test_one_tile_short_in_power_fails(tmp_path):
    runs = copy(tmp_path)
    report = runs / "top" / "report.json"
    contents = json.loads(report.read_text())
    contents["figures"]["power_mw"] = 156.0
    report.write_text(json.dumps(contents))
    result = run(runs)
    assert result.returncode == 1
    assert "the top's power_mw is not the sum" in result.stdout


def test_tile_missing_from_solution_fails(tmp_path):
    runs = copy(tmp_path)
    edit(runs / "top" / "ir" / "VSS.voltage.csv", "g_tile\\[5\\].tile,VSS", "g_tile\\[5\\].other,VSS")
    result = run(runs)
    assert result.returncode == 1
    assert "1 tiles and SRAMs are not in the IR solution of VSS, first g_tile[5].tile" in result.stdout


def test_seven_tiles_fail(tmp_path):
    runs = copy(tmp_path)
    edit(runs / "top" / "power" / "instances.tsv", "g_tile[7].tile\tmlp_tile", "g_tile[7].tile\tBUFx2_ASAP7_75t_R")
    result = run(runs)
    assert result.returncode == 1
    assert "the top holds 7 tiles and 15 SRAMs" in result.stdout


def test_tile_run_without_power_fails(tmp_path):
    runs = copy(tmp_path)
    report = runs / "tile" / "report.json"
    report.write_text(json.dumps({"top": "mlp_tile", "figures": {}, "checks": {"power": {
        "status": "open", "items": [{"name": "run", "status": "error", "text": "the parasitics do not fit the layout"}]}}}))
    result = run(runs)
    assert result.returncode == 1
    assert "has no power_mw figure (power check open: the parasitics do not fit the layout)" in result.stdout


def test_unparsed_instance_line_fails(tmp_path):
    runs = copy(tmp_path)
    edit(runs / "top" / "power" / "instances.tsv", "\t0.004\n", "\tnot-a-number\n")
    result = run(runs)
    assert result.returncode == 1
    assert "is not understood" in result.stdout


def test_ir_report_without_total_fails(tmp_path):
    runs = copy(tmp_path)
    edit(runs / "top" / "ir" / "VSS.log", "Total power      : 1.64e-01 W\n", "")
    result = run(runs)
    assert result.returncode == 1
    assert "gives no net, total power or supply voltage" in result.stdout


def test_missing_ir_folder_fails(tmp_path):
    runs = copy(tmp_path)
    shutil.rmtree(runs / "top" / "ir")
    result = run(runs)
    assert result.returncode == 1
    assert "no IR solver log" in result.stdout


def test_wrong_run_fails(tmp_path):
    runs = copy(tmp_path)
    shutil.copy(runs / "tile" / "report.json", runs / "top" / "report.json")
    result = run(runs)
    assert result.returncode == 1
    assert "is the run of 'mlp_tile', not mlp_top" in result.stdout


def test_sram_allowance_missing_fails(tmp_path):
    runs = copy(tmp_path)
    (runs / "mlp_top.toml").write_text("[power]\n")
    result = run(runs)
    assert result.returncode == 1
    assert "add no power.macro_mw to fakeregfile_128x64" in result.stdout
