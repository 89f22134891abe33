import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.sh"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAM_LIBERTY = PLATFORM / "lib" / "NLDM" / "fakeregfile_128x64.lib"
HELPER = Path("/opt/signoff/sdc.tcl")
TILE_RUN = ROOT / "build" / "flow" / "mlp_tile" / "results" / "asap7" / "mlp_tile" / "main4"

missing_tools = [str(path) for path in (PLATFORM / "config.mk", SRAM_LIBERTY, HELPER) if not path.exists()]
if shutil.which("sta") is None:
    missing_tools.append("sta")
if missing_tools:
    print(f"flat timing tests skipped: {', '.join(missing_tools)} not installed")
pytestmark = pytest.mark.skipif(bool(missing_tools), reason=f"not installed: {', '.join(missing_tools)}")

# A two-level design in ASAP7 cells: a block of two registers and a buffer,
# placed twice under a top with registers on two clocks and an SRAM.
BLOCK = """module pair (clk, d, q);
 input clk;
 input d;
 output q;
 wire stage;
 wire middle;
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(stage));
 BUFx2_ASAP7_75t_R buffer (.A(stage), .Y(middle));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(middle), .QN(q));
endmodule
"""

TOP = """module chip (clk, aclk, d, q, a, b);
 input clk;
 input aclk;
 input d;
 output q;
 input a;
 output b;
 wire launch;
 wire link;
 wire capture;
 wire slow;
 wire control;
 DFFHQNx1_ASAP7_75t_R source (.CLK(clk), .D(d), .QN(launch));
 pair \\g_tile[0].u_tile  (.clk(clk), .d(launch), .q(link));
 pair \\g_tile[1].u_tile  (.clk(clk), .d(link), .q(capture));
 DFFHQNx1_ASAP7_75t_R sink (.CLK(clk), .D(capture), .QN(q));
 DFFHQNx1_ASAP7_75t_R axi (.CLK(aclk), .D(a), .QN(slow));
 BUFx2_ASAP7_75t_R out (.A(slow), .Y(b));
 DFFHQNx1_ASAP7_75t_R enable (.CLK(clk), .D(launch), .QN(control));
SRAM_FANOUT fakeregfile_128x64 sram (.rclk(clk), .wclk(clk), SRAM_INPUTS);
endmodule
"""

# The SRAM's 144 inputs (25 fF each) hang on nine buffers of one register.
SRAM_BUSES = {"ren_in": 1, "wen_in": 1, "raddr_in": 7, "waddr_in": 7, "wdata_in": 64, "wmask_in": 64}
SRAM_PINS = [bus if width == 1 else f"{bus}[{bit}]" for bus, width in SRAM_BUSES.items() for bit in range(width)]
SRAM_NETS = [f"spread{index // 16}" for index in range(len(SRAM_PINS))]
connections = []
for bus, width in SRAM_BUSES.items():
    bits = [SRAM_NETS[SRAM_PINS.index(bus if width == 1 else f"{bus}[{bit}]")] for bit in reversed(range(width))]
    connections.append(f".{bus}({{{', '.join(bits)}}})" if width > 1 else f".{bus}({bits[0]})")
fanout = "".join(f" wire spread{index};\n BUFx24_ASAP7_75t_R fan{index} (.A(control), .Y(spread{index}));\n" for index in range(9))
TOP = TOP.replace("SRAM_FANOUT", fanout).replace("SRAM_INPUTS", ", ".join(connections))

BLOCK_NETS = {
    "clk": ["*P clk I", "*I first:CLK I", "*I second:CLK I"],
    "d": ["*P d I", "*I first:D I"],
    "stage": ["*I first:QN O", "*I buffer:A I"],
    "middle": ["*I buffer:Y O", "*I second:D I"],
    "q": ["*I second:QN O", "*P q O"],
}

TOP_NETS = {
    "clk": ["*P clk I", "*I source:CLK I", "*I g_tile\\[0\\].u_tile:clk I", "*I g_tile\\[1\\].u_tile:clk I",
            "*I sink:CLK I", "*I enable:CLK I", "*I sram:rclk I", "*I sram:wclk I"],
    "aclk": ["*P aclk I", "*I axi:CLK I"],
    "d": ["*P d I", "*I source:D I"],
    "launch": ["*I source:QN O", "*I g_tile\\[0\\].u_tile:d I", "*I enable:D I"],
    "link": ["*I g_tile\\[0\\].u_tile:q O", "*I g_tile\\[1\\].u_tile:d I"],
    "capture": ["*I g_tile\\[1\\].u_tile:q O", "*I sink:D I"],
    "q": ["*I sink:QN O", "*P q O"],
    "a": ["*P a I", "*I axi:D I"],
    "slow": ["*I axi:QN O", "*I out:A I"],
    "b": ["*I out:Y O", "*P b O"],
    "control": ["*I enable:QN O", *[f"*I fan{index}:A I" for index in range(9)]],
}
for index in range(9):
    TOP_NETS[f"spread{index}"] = [f"*I fan{index}:Y O"] + [
        f"*I sram:{pin} I" for pin, net in zip(SRAM_PINS, SRAM_NETS) if net == f"spread{index}"]


def spef(design, nets):
    lines = [
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
        '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
    ]
    for net, connections in nets.items():
        nodes = [connection.split()[1] for connection in connections]
        lines += [f"*D_NET {net} {0.5 * len(nodes):.3f}", "*CONN", *connections, "*CAP"]
        lines += [f"{index + 1} {node} 0.5" for index, node in enumerate(nodes)]
        lines += ["*RES"]
        lines += [f"{index} {nodes[0]} {node} 20" for index, node in enumerate(nodes[1:], 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def constraints(period=600, hold_margin=5):
    return f"""source {HELPER}
create_clock -name clk -period {period} [get_ports clk]
create_clock -name aclk -period {2 * period} [get_ports aclk]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold {hold_margin} [all_clocks]
set_load 2 [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {{*}}$outside -max 50 [get_ports d]
set_input_delay {{*}}$outside -min 30 [get_ports d]
set_output_delay {{*}}$outside -max 50 [get_ports q]
set_output_delay {{*}}$outside -min 0 [get_ports q]
set axi_outside [at_mean_arrival aclk]
set_input_delay {{*}}$axi_outside -max 50 [get_ports a]
set_input_delay {{*}}$axi_outside -min 30 [get_ports a]
set_output_delay {{*}}$axi_outside -max 50 [get_ports b]
set_output_delay {{*}}$axi_outside -min 0 [get_ports b]
"""


@pytest.fixture
def design(tmp_path):
    files = {
        "chip.v": TOP,
        "pair.v": BLOCK,
        "chip.spef": spef("chip", TOP_NETS),
        "pair.spef": spef("pair", BLOCK_NETS),
        "chip.sdc": constraints(),
    }
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    return tmp_path


def run(folder, *changes, executable_path=None):
    arguments = {
        "-top": "chip", "-netlist": folder / "chip.v", "-spef": folder / "chip.spef", "-sdc": folder / "chip.sdc",
        "-macro": SRAM_LIBERTY, "-modes": "func", "-corners": "slow", "-out": folder / "out",
        "-jobs": "1", "-threads": "1", "-timeout": "300",
    }
    for key, value in changes:
        if value is None:
            arguments.pop(key)
        else:
            arguments[key] = value
    command = [str(SCRIPT)]
    for key, value in arguments.items():
        command += [key, str(value)]
    command += ["-block", "pair", str(folder / "pair.v"), str(folder / "pair.spef")]
    environment = dict(os.environ, TMPDIR="/tmp")
    if executable_path:
        environment["PATH"] = f"{executable_path}:{environment['PATH']}"
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    print(result.stdout, result.stderr)
    return result


def test_clean_design_passes(design):
    result = run(design)
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith("FLAT PASS")
    row = next(line for line in result.stdout.splitlines() if line.startswith("func_slow "))
    setup, setup_total, hold, hold_total, unannotated, unconstrained, unclocked = row.split()[1:8]
    assert float(setup) > 0 and float(hold) > 0
    assert (setup_total, hold_total) == ("0.0", "0.0")
    assert (unannotated, unconstrained, unclocked) == ("0", "0", "0")
    results = (design / "out" / "func_slow" / "results.txt").read_text()
    assert "instances pair 2" in results
    assert "parasitics g_tile[1].u_tile pair" in results
    assert "arrival clk macro 2 " in results
    assert "arrival aclk all 1 " in results


def test_block_net_without_parasitics_fails(design):
    nets = dict(BLOCK_NETS)
    del nets["middle"]
    (design / "pair.spef").write_text(spef("pair", nets))
    result = run(design)
    assert result.returncode == 1
    assert "FAIL func_slow: 2 nets without parasitics" in result.stdout
    assert result.stdout.rstrip().endswith("FLAT FAIL")


def test_top_without_parasitics_fails(design):
    result = run(design, ("-spef", None))
    assert result.returncode == 1
    assert "FAIL no parasitics given for chip" in result.stdout
    assert "nets without parasitics" in result.stdout


def test_tight_period_fails_setup(design):
    (design / "chip.sdc").write_text(constraints(period=60))
    result = run(design)
    assert result.returncode == 1
    assert "FAIL func_slow: setup slack -" in result.stdout


def test_hold_margin_fails_hold(design):
    (design / "chip.sdc").write_text(constraints(hold_margin=500))
    result = run(design)
    assert result.returncode == 1
    assert "FAIL func_slow: hold slack -" in result.stdout


def test_missing_file_fails_before_timing(design):
    (design / "pair.spef").unlink()
    result = run(design)
    assert result.returncode == 1
    assert f"FAIL missing file {design / 'pair.spef'}" in result.stdout
    assert not (design / "out").exists()


def test_missing_macro_liberty_fails(design):
    result = run(design, ("-macro", None))
    assert result.returncode == 1
    assert "cells without Liberty have pins" in result.stdout


def fake_sta(folder, body):
    folder.mkdir()
    executable = folder / "sta"
    executable.write_text("#!/bin/bash\n" + body)
    executable.chmod(0o755)
    return folder


def test_unparsed_line_fails(design):
    path = fake_sta(design / "bin", 'printf "setup 10.0 0.0\\nhold 5.0 0.0\\nslack looks fine\\ndone\\n" > "$FLAT_RESULTS"\n')
    result = run(design, executable_path=path)
    assert result.returncode == 1
    assert "FAIL func_slow: unparsed line 3: slack looks fine" in result.stdout


def test_tool_error_fails(design):
    path = fake_sta(design / "bin", 'echo "Error: flat_timing.tcl, 12 cannot open file"\nexit 1\n')
    result = run(design, executable_path=path)
    assert result.returncode == 1
    assert "FAIL func_slow: sta ended with status 1" in result.stdout
    assert "FAIL func_slow: Error: flat_timing.tcl, 12 cannot open file" in result.stdout


def test_timeout_fails(design):
    path = fake_sta(design / "bin", "sleep 30\n")
    result = run(design, ("-timeout", "2"), executable_path=path)
    assert result.returncode == 1
    assert "FAIL func_slow: timed out" in result.stdout


@pytest.mark.skipif(not (TILE_RUN / "6_final.spef").exists(), reason="no routed tile in build/ (run main4)")
def test_routed_tile_fails_with_a_net_removed(tmp_path):
    text = (TILE_RUN / "6_final.spef").read_text()
    start = text.index("*D_NET", text.index("*D_NET") + 1)
    end = text.index("*END", start) + len("*END")
    (tmp_path / "tile.spef").write_text(text[:start] + text[end:])
    command = [str(SCRIPT), "-top", "mlp_tile", "-netlist", str(TILE_RUN / "6_final.v"), "-spef", str(tmp_path / "tile.spef"),
               "-sdc", str(ROOT / "constraints" / "mlp_tile.sdc"), "-modes", "func", "-corners", "fast",
               "-out", str(tmp_path / "out"), "-jobs", "1", "-threads", "2"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"), cwd=ROOT)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "FAIL func_fast: 1 nets without parasitics (0 partly)" in result.stdout


# SHIFT MODE
# Shift mode leaves scan_en free, since sta passes no clock edge through an
# ICG whose SE is held at 1; a design without that port fails the session.
def test_shift_without_scan_enable_fails(design):
    result = run(design, ("-modes", "shift"))
    assert result.returncode == 1
    assert "FAIL shift_slow:" in result.stdout
    assert "no scan_en port to leave free" in result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("FLAT FAIL")


def test_shift_leaves_scan_enable_free(design):
    netlist = design / "chip.v"
    netlist.write_text(netlist.read_text().replace("module chip (clk, aclk, d, q, a, b);",
                                                   "module chip (clk, aclk, d, q, a, b, scan_en);\n input scan_en;"))
    (design / "chip.spef").write_text(spef("chip", dict(TOP_NETS, scan_en=["*P scan_en I"])))
    result = run(design, ("-modes", "shift"))
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith("FLAT PASS")
    assert "shift_enable_free scan_en" in (design / "out" / "shift_slow" / "results.txt").read_text()
