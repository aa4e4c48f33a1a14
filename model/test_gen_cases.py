"""Tests of the vector generator's package parsing and check mode."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases

GENERATOR = Path(gen_cases.__file__)


def test_curve_entries_read_from_package(tmp_path):
    package = tmp_path / "csc_pkg.sv"
    package.write_text("package csc_pkg;\n  localparam int CURVE_ENTRIES = 17;\nendpackage\n")
    assert gen_cases.read_curve_entries(package) == 17


@pytest.mark.parametrize("text", [
    "package csc_pkg;\nendpackage\n",
    "  localparam int CURVE_ENTRIES = 16;\n",
    "  localparam int CURVE_ENTRIES = 66;\n",
    "  localparam int CURVE_ENTRIES = 33;\n  localparam int CURVE_ENTRIES = 33;\n",
])
def test_bad_package_is_refused(tmp_path, text):
    package = tmp_path / "csc_pkg.sv"
    package.write_text(text)
    with pytest.raises(SystemExit) as stop:
        gen_cases.read_curve_entries(package)
    assert stop.value.code != 0


def test_missing_package_is_refused(tmp_path):
    with pytest.raises(SystemExit) as stop:
        gen_cases.read_curve_entries(tmp_path / "csc_pkg.sv")
    assert stop.value.code != 0


def run_generator(*arguments):
    return subprocess.run([sys.executable, str(GENERATOR), *arguments], capture_output=True, text=True)


def test_check_passes_then_sees_each_fault(tmp_path):
    cases = tmp_path / "cases"
    assert run_generator("--cases", str(cases)).returncode == 0
    assert run_generator("--check", "--cases", str(cases)).returncode == 0

    expect = cases / "photo.expect.hex"
    original = expect.read_text()
    expect.write_text(original.replace("\n0", "\n1", 1))
    result = run_generator("--check", "--cases", str(cases))
    assert result.returncode != 0 and "differs photo.expect.hex" in result.stderr
    expect.write_text(original)

    shutil.copy(expect, cases / "stale.expect.hex")
    result = run_generator("--check", "--cases", str(cases))
    assert result.returncode != 0 and "not generated stale.expect.hex" in result.stderr
    (cases / "stale.expect.hex").unlink()

    (cases / "tags.nodes.hex").unlink()
    result = run_generator("--check", "--cases", str(cases))
    assert result.returncode != 0 and "missing tags.nodes.hex" in result.stderr
