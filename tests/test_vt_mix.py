import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "vt_mix.tcl"
BUILD = ROOT / "tests" / "cases" / "utilization" / "build_odb.tcl"


def build(folder, cells):
    components = [(f"{master}_{index}", master) for master, count in cells.items() for index in range(count)]
    lines = [
        "VERSION 5.8 ;",
        "DESIGN block ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 12960 12960 ) ;",
        f"COMPONENTS {len(components)} ;",
        *(f"- {instance} {master} ;" for instance, master in components),
        "END COMPONENTS",
        "END DESIGN",
    ]
    definition = folder / "mix.def"
    definition.write_text("\n".join(lines) + "\n")
    database = folder / "mix.odb"
    subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", str(BUILD)],
                   env=os.environ | {"BUILD_DEF": str(definition), "BUILD_ODB": str(database)},
                   check=True, capture_output=True, text=True)
    return database


def run(database):
    return subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", str(SCRIPT)],
                          env=os.environ | {"VT_ODB": str(database)}, capture_output=True, text=True)


def test_mix_within_limits_passes(tmp_path):
    database = build(tmp_path, {"INVx1_ASAP7_75t_R": 40, "INVx1_ASAP7_75t_L": 32, "BUFx2_ASAP7_75t_SL": 28,
                                "TAPCELL_ASAP7_75t_SL": 50, "FILLERxp5_ASAP7_75t_SL": 50, "DECAPx1_ASAP7_75t_SL": 50})
    result = run(database)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "VT cells 100 LVT 32.0% RVT 40.0% SLVT 28.0%" in result.stdout
    assert result.stdout.strip().endswith("VT PASS")


def test_too_much_slvt_fails(tmp_path):
    database = build(tmp_path, {"INVx1_ASAP7_75t_R": 40, "INVx1_ASAP7_75t_L": 27, "BUFx2_ASAP7_75t_SL": 33})
    result = run(database)
    assert result.returncode == 1
    assert "VT FAIL: SLVT 33.0% is over 32%" in result.stdout


def test_too_little_rvt_fails(tmp_path):
    database = build(tmp_path, {"INVx1_ASAP7_75t_R": 29, "INVx1_ASAP7_75t_L": 51, "BUFx2_ASAP7_75t_SL": 20})
    result = run(database)
    assert result.returncode == 1
    assert "VT FAIL: RVT 29.0% is under 30%" in result.stdout


def test_physical_cells_alone_fail(tmp_path):
    database = build(tmp_path, {"TAPCELL_ASAP7_75t_R": 10, "FILLERxp5_ASAP7_75t_R": 10})
    result = run(database)
    assert result.returncode == 1
    assert "VT FAIL: no standard cell" in result.stdout
