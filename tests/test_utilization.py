import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "utilization.tcl"
BUILD = ROOT / "tests" / "cases" / "utilization" / "build_odb.tcl"

# Core of 400 sites by 160 rows (21.6 x 43.2 um) inside a 1.08 um margin
MARGIN = 1080
SITES = 400
ROWS = 160
INVERTER_UM2 = 0.162 * 0.27
SRAM_UM2 = 8.36 * 33.6


def build(folder, name, design, cells, sram=True):
    lines = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        f"DESIGN {design} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {2 * MARGIN + SITES * 54} {2 * MARGIN + ROWS * 270} ) ;",
    ]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * 270} N DO {SITES} BY 1 STEP 54 0 ;")
    components = [(f"{master}_{index}", master) for master, count in cells.items() for index in range(count)]
    if sram:
        components.append(("sram", "fakeregfile_128x64"))
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"- {instance} {master} ;" for instance, master in components]
    lines += ["END COMPONENTS", "END DESIGN"]
    definition = folder / f"{name}.def"
    definition.write_text("\n".join(lines) + "\n")
    database = folder / f"{name}.odb"
    subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", str(BUILD)],
                   env=os.environ | {"BUILD_DEF": str(definition), "BUILD_ODB": str(database)},
                   check=True, capture_output=True, text=True)
    return database


def run(final, netlist, limit, **more):
    settings = {"UTILIZATION_ODB": str(final), "UTILIZATION_NETLIST": str(netlist), "UTILIZATION_LIMIT": str(limit)}
    settings |= {key: str(value) for key, value in more.items()}
    return subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", str(SCRIPT)],
                          env=os.environ | settings, capture_output=True, text=True)


def test_figures_within_limit_pass(tmp_path):
    final = build(tmp_path, "final", "block", {"INVx1_ASAP7_75t_R": 4000, "TAPCELL_ASAP7_75t_R": 10,
                                               "FILLERxp5_ASAP7_75t_R": 500, "DECAPx1_ASAP7_75t_R": 200})
    netlist = build(tmp_path, "netlist", "block", {"INVx1_ASAP7_75t_R": 3800})
    result = run(final, netlist, 52, UTILIZATION_ASPECT=0.5)
    assert result.returncode == 0, result.stdout + result.stderr
    core = 21.6 * 43.2
    cells = 4000 * INVERTER_UM2 + 10 * 0.108 * 0.27
    assert f"less macros {100 * cells / (core - SRAM_UM2):.1f}%" in result.stdout
    assert f"macros over the core {100 * (cells + SRAM_UM2) / core:.1f}%" in result.stdout
    assert f"netlist over this core {100 * (3800 * INVERTER_UM2 + SRAM_UM2) / core:.1f}%" in result.stdout
    assert "700 fill and decap left out" in result.stdout
    assert "core 21.600 x 43.200 um" in result.stdout
    assert result.stdout.strip().endswith("UTIL PASS")


def test_crowded_netlist_fails(tmp_path):
    final = build(tmp_path, "final", "block", {"INVx1_ASAP7_75t_R": 4000})
    netlist = build(tmp_path, "netlist", "block", {"INVx1_ASAP7_75t_R": 6000})
    result = run(final, netlist, 52, UTILIZATION_ASPECT=0.5)
    assert result.returncode == 1
    assert "the netlist fills 58.2% of the core, over 52.0%" in result.stdout
    assert result.stdout.strip().endswith("UTIL FAIL")


def test_placed_limit_fails(tmp_path):
    final = build(tmp_path, "final", "block", {"INVx1_ASAP7_75t_R": 4000})
    netlist = build(tmp_path, "netlist", "block", {"INVx1_ASAP7_75t_R": 3800})
    result = run(final, netlist, 52, UTILIZATION_ASPECT=0.5, UTILIZATION_PLACED_LIMIT=45)
    assert result.returncode == 1
    assert "placed utilization 48.9% is over 45.0%" in result.stdout


def test_other_design_fails(tmp_path):
    final = build(tmp_path, "final", "block", {"INVx1_ASAP7_75t_R": 100})
    netlist = build(tmp_path, "netlist", "other", {"INVx1_ASAP7_75t_R": 100})
    result = run(final, netlist, 52, UTILIZATION_ASPECT=0.5)
    assert result.returncode == 1
    assert "the netlist is of other" in result.stdout


def test_missing_database_fails(tmp_path):
    netlist = build(tmp_path, "netlist", "block", {"INVx1_ASAP7_75t_R": 100})
    result = run(tmp_path / "absent.odb", netlist, 52)
    assert result.returncode == 1
    assert "UTIL FAIL: no database" in result.stdout
