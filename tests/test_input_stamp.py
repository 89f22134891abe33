import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "input_stamp.sh"


def stamp(out, *files, extra=""):
    env = dict(os.environ, STAMP_EXTRA=extra)
    return subprocess.run([str(SCRIPT), str(out), *map(str, files)], env=env,
                          capture_output=True, text=True)


def test_new_dates_alone_leave_the_stamp(tmp_path):
    source = tmp_path / "a.tcl"
    source.write_text("set a 1\n")
    out = tmp_path / "stamps" / "level"
    assert stamp(out, source).returncode == 0
    assert out.exists()
    os.utime(out, (1000, 1000))
    # A fresh checkout: same content, new date.
    source.write_text("set a 1\n")
    assert stamp(out, source).returncode == 0
    assert out.stat().st_mtime == 1000


def test_changed_content_rewrites_the_stamp(tmp_path):
    source = tmp_path / "a.tcl"
    source.write_text("set a 1\n")
    out = tmp_path / "level"
    assert stamp(out, source).returncode == 0
    first = out.read_text()
    os.utime(out, (1000, 1000))
    source.write_text("set a 2\n")
    result = stamp(out, source)
    assert result.returncode == 0
    assert "changed" in result.stdout
    assert out.read_text() != first
    assert out.stat().st_mtime > 1000


def test_changed_variables_rewrite_the_stamp(tmp_path):
    source = tmp_path / "a.tcl"
    source.write_text("set a 1\n")
    out = tmp_path / "level"
    assert stamp(out, source, extra="ECO_ROUNDS=2").returncode == 0
    first = out.read_text()
    assert stamp(out, source, extra="ECO_ROUNDS=3").returncode == 0
    assert out.read_text() != first


def test_a_missing_input_fails(tmp_path):
    out = tmp_path / "level"
    result = stamp(out, tmp_path / "absent.tcl")
    assert result.returncode != 0
    assert "no input file" in result.stderr
    assert not out.exists()


def test_a_checkout_in_another_folder_reads_the_same_digest(tmp_path):
    # make names some inputs by absolute path ($(CURDIR)/build/...), so two
    # checkouts of the same content in different folders must agree.
    digests = []
    for name in ("first", "second"):
        checkout = tmp_path / name
        (checkout / "build").mkdir(parents=True)
        source = checkout / "build" / "a.lib"
        source.write_text("library (a) {}\n")
        out = checkout / "stamp"
        env = dict(os.environ, STAMP_EXTRA="final")
        result = subprocess.run([str(SCRIPT), str(out), str(source)], env=env, cwd=checkout,
                                capture_output=True, text=True)
        assert result.returncode == 0, result.stderr
        digests.append(out.read_text())
    assert digests[0] == digests[1]


def test_relative_and_absolute_names_agree(tmp_path):
    (tmp_path / "a.tcl").write_text("set a 1\n")
    outs = []
    for index, name in enumerate(("a.tcl", str(tmp_path / "a.tcl"))):
        out = tmp_path / f"stamp{index}"
        subprocess.run([str(SCRIPT), str(out), name], cwd=tmp_path, check=True,
                       capture_output=True, text=True)
        outs.append(out.read_text())
    assert outs[0] == outs[1]
