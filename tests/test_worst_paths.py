import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "worst_paths.py"


def path(name, slack):
    state = "MET" if slack >= 0 else "VIOLATED"
    return f"""Startpoint: {name}
Endpoint: sink
Path Type: max

                                        0.8649   data required time
-------------------------------------------------------------------------------------
                                        {slack:.4f}   slack ({state})

"""


def run(tmp_path, text):
    report = tmp_path / "setup.rpt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--title", "Paths", "--source", "a test",
                           f"setup={report}"], capture_output=True, text=True)


def test_least_slack_is_chosen(tmp_path):
    result = run(tmp_path, path("first", 0.2) + path("second", -0.0123) + path("third", 0.01))
    assert result.returncode == 0, result.stderr
    assert "Startpoint: second" in result.stdout
    assert "Startpoint: first" not in result.stdout and "Startpoint: third" not in result.stdout


def test_report_without_path_fails(tmp_path):
    result = run(tmp_path, "No paths found.\n")
    assert result.returncode == 1
    assert "WORST PATHS FAIL" in result.stderr and "no path" in result.stderr


def test_path_without_slack_fails(tmp_path):
    result = run(tmp_path, path("first", 0.2) + "Startpoint: broken\nEndpoint: sink\n")
    assert result.returncode == 1
    assert "a path without a slack line" in result.stderr
