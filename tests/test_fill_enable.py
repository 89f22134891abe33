import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROVE = ROOT / "tests" / "fill_enable" / "prove.sh"
RTL = ROOT / "rtl" / "fill_unit.sv"


def prove(out, source=RTL):
    result = subprocess.run([str(PROVE), str(out), str(source)], capture_output=True, text=True, timeout=1900)
    return result.returncode, result.stdout + result.stderr


def test_enable_register_proved(tmp_path):
    status, output = prove(tmp_path / "proof")
    assert status == 0, output
    assert output.strip().endswith("PROOF PASS: every group_enable equals the decode of port_valid and port_bank in every step")


def test_enable_set_in_reset_fails(tmp_path):
    text = RTL.read_text()
    line = "    if (!core_reset && accept) begin\n"
    assert text.count(line) == 1, "the enable register's condition is not where the test expects it"
    source = tmp_path / "fill_unit.sv"
    source.write_text(text.replace(line, "    if (accept) begin\n"))
    status, output = prove(tmp_path / "proof", source)
    assert status == 1, output
    assert "failed assertion" in output
    assert output.strip().endswith("PROOF FAIL: group_enable is not proved equal to the decode of port_valid and port_bank")
