import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "scan_shift_check.py"


# SMALL NETLISTS
# Written as OpenROAD writes them: escaped instance names, SDFHx1 flops of
# mixed Vt whose QN drives the next SI, a clock tree and clock gates with SE on
# scan_en. Each flop's D comes from logic on other flops, so a flop that
# captures D in shift corrupts the chain. Every fourth flop hangs six clock
# buffers below its neighbour, which in a zero-delay simulation races unless
# the check delays QN.
class Netlist:
    def __init__(self, module, lengths, through_tile=False):
        self.module = module
        self.chains = len(lengths)
        self.lengths = lengths
        self.through_tile = through_tile
        self.lines = []
        self.wires = set()
        self.order = []
        self.tile_links = []

    def wire(self, name):
        self.wires.add(name)
        return name

    def cell(self, master, name, pins):
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
        self.lines.append(f" {master} {name} ({connections});")

    def build(self):
        self.cell("BUFx4_ASAP7_75t_L", "clkbuf_root", [("A", "clk"), ("Y", self.wire("clknet_root"))])
        branch = "clknet_root"
        for level in range(6):
            self.cell("BUFx2_ASAP7_75t_R", f"clkbuf_deep_{level}", [("A", branch), ("Y", self.wire(f"clknet_deep_{level}"))])
            branch = f"clknet_deep_{level}"
        self.cell("BUFx2_ASAP7_75t_L", "scanbuf", [("A", "scan_en"), ("Y", self.wire("scan_enable"))])
        self.cell("ICGx1_ASAP7_75t_R", "\\gate[0].u_gate ", [("CLK", "clknet_root"), ("ENA", self.wire("enable")),
                                                              ("GCLK", self.wire("gated_clk")), ("SE", "scan_enable")])
        self.cell("TIELOx1_ASAP7_75t_L", "tie_enable", [("L", "enable")])
        self.cell("TAPCELL_ASAP7_75t_L", "TAP_1", [])
        previous_qn = None
        for chain in range(self.chains):
            source = self.wire(f"scan_input_net_{chain}")
            self.cell("BUFx2_ASAP7_75t_L", f"\\scan_input_scan_in[{chain}] ", [("A", f"scan_in[{chain}]"), ("Y", source)])
            if self.through_tile:
                tile_output = self.wire(f"tile_out_{chain}")
                self.tile_links.append((source, tile_output))
                source = tile_output
            names = []
            for position in range(self.lengths[chain]):
                name = f"\\stage[{chain}].data[{position}]$_DFF_P_ "
                qn = self.wire(f"_q{chain}_{position}_")
                data = self.wire(f"_d{chain}_{position}_")
                master = ("SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_SL", "SDFHx2_ASAP7_75t_R")[position % 3]
                clock = {1: "gated_clk", 3: branch}.get(position % 4, "clknet_root")
                self.cell(master, name, [("CLK", clock), ("D", data), ("QN", qn), ("SE", "scan_enable"), ("SI", source)])
                if previous_qn is None:
                    self.cell("INVx1_ASAP7_75t_R", f"logic_{chain}_{position}", [("A", "scan_enable"), ("Y", data)])
                else:
                    self.cell("XOR2x2_ASAP7_75t_SL", f"logic_{chain}_{position}",
                              [("A", previous_qn), ("B", "scan_enable"), ("Y", data)])
                previous_qn = qn
                source = qn
                names.append(name)
            self.cell("BUFx2_ASAP7_75t_L", f"\\scan_output_scan_out[{chain}] ", [("A", source), ("Y", f"scan_out[{chain}]")])
            self.order.append(names)

    def text(self):
        ports = ["clk", "rst_n", "data_in", "data_out", "scan_en", "scan_in", "scan_out"]
        header = [f"module {self.module} ({', '.join(ports)});",
                  " input clk;", " input rst_n;", " input data_in;", " output data_out;", " input scan_en;",
                  f" input [{self.chains - 1}:0] scan_in;", f" output [{self.chains - 1}:0] scan_out;"]
        wires = [f" wire {name};" for name in sorted(self.wires)]
        return "\n".join(header + wires + self.lines + [" assign data_out = data_in;", "endmodule", ""])

    def tsv(self, tiles=None):
        rows = ["chain\tposition\tkind\tname"]
        for chain, names in enumerate(self.order):
            if tiles:
                rows.append(f"{chain}\t0\ttile\t{tiles[chain]}")
            for position, name in enumerate(names, start=1 if tiles else 0):
                escaped = name.strip().lstrip("\\").replace("[", "\\[").replace("]", "\\]")
                rows.append(f"{chain}\t{position}\tflop\t{escaped}")
        return "\n".join(rows) + "\n"


def tile_netlist(lengths=(7, 8)):
    netlist = Netlist("mlp_tile", lengths)
    netlist.build()
    return netlist


# The top's chain c runs from scan_in[c] through chain c of one tile, whose
# scan_out feeds the top's own flops on to scan_out[c].
def top_netlist(lengths=(5, 5)):
    netlist = Netlist("mlp_top", lengths, through_tile=True)
    netlist.build()
    scan_in = ", ".join(source for source, _ in reversed(netlist.tile_links))
    scan_out = ", ".join(output for _, output in reversed(netlist.tile_links))
    netlist.cell("mlp_tile", "\\g_tile[0].u_tile ", [("clk", "clk"), ("rst_n", "rst_n"), ("data_in", "data_in"),
                                                      ("scan_en", "scan_enable"), ("scan_in", f"{{{scan_in}}}"),
                                                      ("scan_out", f"{{{scan_out}}}")])
    return netlist


def write_case(folder, netlist, tiles=None):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{netlist.module}.v").write_text(netlist.text())
    (folder / f"{netlist.module}.tsv").write_text(netlist.tsv(tiles))
    return folder / f"{netlist.module}.v", folder / f"{netlist.module}.tsv"


def run_check(folder, netlist, chains, *extra):
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--chains", str(chains),
               "--out", str(folder / "run"), "--timeout", "120", *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def chain_lines(stdout):
    return [line for line in stdout.splitlines() if line.startswith("chain ")]


def unknown_count(line):
    return int(re.search(r"unknown +(\d+)", line).group(1))


@pytest.fixture
def tile(tmp_path):
    netlist = tile_netlist()
    return netlist, *write_case(tmp_path / "tile", netlist)


# TILE
def test_good_tile_passes(tmp_path, tile):
    _, netlist, chains = tile
    result = run_check(tmp_path, netlist, chains)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "SCAN PASS"
    lines = chain_lines(result.stdout)
    assert len(lines) == 2
    assert "length     7  inverting" in lines[0]
    assert "length     8  true" in lines[1]
    assert all(line.endswith("PASS") for line in lines)


def test_skipped_flop_fails(tmp_path, tile):
    _, netlist, chains = tile
    text = netlist.read_text()
    bypass = "(.CLK(gated_clk),\n    .D(_d0_5_),\n    .QN(_q0_5_),\n    .SE(scan_enable),\n    .SI(_q0_4_))"
    assert bypass in text
    netlist.write_text(text.replace(bypass, bypass.replace(".SI(_q0_4_)", ".SI(_q0_3_)")))
    result = run_check(tmp_path, netlist, chains)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "SCAN FAIL"
    lines = chain_lines(result.stdout)
    assert lines[0].endswith("FAIL") and lines[1].endswith("PASS")
    assert "a delay of 6, true" in result.stdout


def test_scan_input_tied_low_fails(tmp_path, tile):
    _, netlist, chains = tile
    text = netlist.read_text()
    assert ".SI(_q1_2_))" in text
    netlist.write_text(text.replace(".SI(_q1_2_))", ".SI(enable))"))
    result = run_check(tmp_path, netlist, chains)
    assert result.returncode == 1
    lines = chain_lines(result.stdout)
    assert lines[0].endswith("PASS") and lines[1].endswith("FAIL")


def test_clock_gate_closed_in_shift_fails(tmp_path, tile):
    _, netlist, chains = tile
    text = netlist.read_text()
    assert ".SE(scan_enable));" in text
    netlist.write_text(text.replace(".SE(scan_enable));", ".SE(enable));", 1))
    result = run_check(tmp_path, netlist, chains)
    assert result.returncode == 1
    lines = chain_lines(result.stdout)
    assert len(lines) == 2
    assert all(line.endswith("FAIL") and unknown_count(line) > 0 for line in lines)


def test_flop_capturing_data_fails(tmp_path, tile):
    _, netlist, chains = tile
    text = netlist.read_text()
    target = ".QN(_q0_2_),\n    .SE(scan_enable)"
    assert target in text
    netlist.write_text(text.replace(target, ".QN(_q0_2_),\n    .SE(enable)"))
    result = run_check(tmp_path, netlist, chains)
    assert result.returncode == 1
    assert chain_lines(result.stdout)[0].endswith("FAIL")


def test_flop_on_no_chain_fails(tmp_path, tile):
    _, netlist, chains = tile
    rows = chains.read_text().splitlines()
    chains.write_text("\n".join(rows[:-1]) + "\n")
    result = run_check(tmp_path, netlist, chains)
    assert result.returncode == 1
    assert "is a scan flop on no chain" in result.stdout


def test_missing_netlist_fails(tmp_path, tile):
    _, _, chains = tile
    result = run_check(tmp_path, tmp_path / "absent.v", chains)
    assert result.returncode == 1
    assert "missing file" in result.stdout
    assert result.stdout.splitlines()[-1] == "SCAN FAIL"


def test_timeout_fails(tmp_path, tile):
    _, netlist, chains = tile
    result = run_check(tmp_path, netlist, chains, "--timeout", "0")
    assert result.returncode == 1
    assert "time-out" in result.stdout


# TOP
@pytest.fixture
def top(tmp_path):
    tile = tile_netlist(lengths=(6, 7))
    tile_files = write_case(tmp_path / "tile", tile)
    netlist = top_netlist(lengths=(5, 5))
    top_files = write_case(tmp_path / "top", netlist, tiles={0: "g_tile\\[0\\].u_tile 0", 1: "g_tile\\[0\\].u_tile 1"})
    return top_files, tile_files


def test_good_top_passes(tmp_path, top):
    (netlist, chains), (tile_netlist_file, tile_chains) = top
    result = run_check(tmp_path, netlist, chains, "--block", str(tile_netlist_file), str(tile_chains))
    assert result.returncode == 0, result.stdout
    lines = chain_lines(result.stdout)
    assert len(lines) == 2
    assert "length    11  mlp_tile chain 0 of 6, then 5 flops  inverting" in lines[0]
    assert "length    12  mlp_tile chain 1 of 7, then 5 flops  true" in lines[1]
    assert all(line.endswith("PASS") for line in lines)


def test_broken_tile_chain_fails_at_top(tmp_path, top):
    (netlist, chains), (tile_netlist_file, tile_chains) = top
    text = tile_netlist_file.read_text()
    assert ".SI(_q1_3_))" in text
    tile_netlist_file.write_text(text.replace(".SI(_q1_3_))", ".SI(_q1_2_))"))
    result = run_check(tmp_path, netlist, chains, "--block", str(tile_netlist_file), str(tile_chains))
    assert result.returncode == 1
    lines = chain_lines(result.stdout)
    assert lines[0].endswith("PASS") and lines[1].endswith("FAIL")
    assert "a delay of 11, inverting" in result.stdout


def test_skipped_top_flop_after_tile_fails(tmp_path, top):
    (netlist, chains), (tile_netlist_file, tile_chains) = top
    text = netlist.read_text()
    assert ".SI(_q0_1_))" in text
    netlist.write_text(text.replace(".SI(_q0_1_))", ".SI(_q0_0_))"))
    result = run_check(tmp_path, netlist, chains, "--block", str(tile_netlist_file), str(tile_chains))
    assert result.returncode == 1
    lines = chain_lines(result.stdout)
    assert lines[0].endswith("FAIL") and lines[1].endswith("PASS")
    assert "a delay of 10, true" in result.stdout


def test_top_without_tile_chains_fails(tmp_path, top):
    (netlist, chains), (tile_netlist_file, _) = top
    result = run_check(tmp_path, netlist, chains)
    assert result.returncode == 1
    assert "has no chain file" in result.stdout
