"""The cut of eco_wires.py on small nets of three inverters (the installed
kit's LEFs, read only): a branch that climbs to M6 keeps its upper pieces as
stubs, a branch on the ECO's layers goes whole, a cut that would reach
above the allowed layers fails, and a patch on the kept trunk goes with
the cut unless --keep-patches holds it."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "stages" / "eco_wires.py"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
TECH = LEF / "asap7_tech_1x_201209.lef"
CELLS = LEF / "asap7sc7p5t_28_R_1x_220121a.lef"

# d drives a and, before the ECO, b; b's input is the lost pin
HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 2000 ) ;
COMPONENTS 3 ;
    - d INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - a INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
NETS 1 ;
"""
TAIL = "END NETS\nEND DESIGN\n"
TRUNK = """    - n1 ( d Y ) ( a A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 1027 135 )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 1027 135 ) VIA12
"""
# the branch to b climbs to M6 and comes down again
HIGH = TRUNK + """      NEW M2 ( 1027 135 ) VIA23
      NEW M3 ( 1027 135 ) ( 1027 400 )
      NEW M3 ( 1027 400 ) VIA34
      NEW M4 ( 1027 400 ) ( 1500 400 )
      NEW M4 ( 1500 400 ) VIA45
      NEW M5 ( 1500 400 ) ( 1500 700 )
      NEW M5 ( 1500 700 ) VIA56
      NEW M6 ( 1500 700 ) ( 5027 700 )
      NEW M5 ( 5027 700 ) VIA56
      NEW M5 ( 5027 400 ) ( 5027 700 )
      NEW M4 ( 5027 400 ) VIA45
      NEW M3 ( 5027 400 ) VIA34
      NEW M3 ( 5027 135 ) ( 5027 400 )
      NEW M2 ( 5027 135 ) VIA23
      NEW M1 ( 5027 135 ) VIA12 ;
"""
# the branch to b stays on M2
LOW = """    - n1 ( d Y ) ( a A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 5027 135 )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 1027 135 ) VIA12
      NEW M1 ( 5027 135 ) VIA12 ;
"""


# LOW with a patch on the M2 landing of a's via, which the cut keeps
PATCHED = LOW.replace("      NEW M1 ( 5027 135 ) VIA12 ;\n",
                      "      NEW M1 ( 5027 135 ) VIA12\n      NEW M2 ( 1027 135 ) RECT ( 5 -9 23 9 ) ;\n")


def cut(tmp_path, net, top="M4", options=()):
    (tmp_path / "in.def").write_text(HEAD + net + TAIL)
    (tmp_path / "lost.txt").write_text("n1 b A\n")
    command = [sys.executable, str(SCRIPT), "cut", "--def", str(tmp_path / "in.def"),
               "--lost", str(tmp_path / "lost.txt"), "--tech-lef", str(TECH), "--cell-lef", str(CELLS),
               "--cut-top-layer", top, "--report", str(tmp_path / "cut.rpt"), "--cuts", str(tmp_path / "cuts.txt"),
               "--stubs", str(tmp_path / "stubs.txt"), "--rejoin", str(tmp_path / "rejoin.txt"),
               "--out", str(tmp_path / "out.def"), *options]
    return subprocess.run(command, capture_output=True, text=True)


def lines(path):
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


def test_high_branch_keeps_upper_stubs(tmp_path):
    result = cut(tmp_path, HIGH)
    assert result.returncode == 0, result.stdout + result.stderr
    cuts = lines(tmp_path / "cuts.txt")
    assert sorted(cuts) == sorted(["n1 via VIA12 ( 5027 135 )", "n1 via VIA23 ( 5027 135 )",
                                   "n1 seg M3 ( 5027 135 ) ( 5027 400 )"])
    stubs = " ".join(lines(tmp_path / "stubs.txt"))
    for shape in ("M6 ( 1500 700 ) ( 5027 700 )", "VIA45 ( 5027 400 )", "VIA34 ( 5027 400 )",
                  "M4 ( 1027 400 ) ( 1500 400 )"):
        assert shape in stubs
    out = (tmp_path / "out.def").read_text()
    assert "( 5027 135 ) VIA12" not in out and "M6 ( 1500 700 ) ( 5027 700 )" in out
    assert lines(tmp_path / "rejoin.txt") == []


def test_low_branch_goes_whole(tmp_path):
    result = cut(tmp_path, LOW)
    assert result.returncode == 0, result.stdout + result.stderr
    assert lines(tmp_path / "stubs.txt") == []
    out = (tmp_path / "out.def").read_text()
    assert "5027" not in out.split("NETS 1 ;")[1]


def test_cut_above_the_top_layer_fails(tmp_path):
    result = cut(tmp_path, HIGH, top="M1")
    assert result.returncode == 1
    assert "FAULT n1" in result.stdout and "the cut reaches" in result.stdout


def test_patch_on_kept_trunk(tmp_path):
    assert PATCHED != LOW
    result = cut(tmp_path, PATCHED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert any(" rect " in line for line in lines(tmp_path / "cuts.txt"))
    assert "RECT ( 5 -9 23 9 )" not in (tmp_path / "out.def").read_text()
    result = cut(tmp_path, PATCHED, options=["--keep-patches"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert not any(" rect " in line for line in lines(tmp_path / "cuts.txt"))
    assert "RECT ( 5 -9 23 9 )" in (tmp_path / "out.def").read_text()
