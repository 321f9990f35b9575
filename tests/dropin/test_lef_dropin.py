"""tests/dropin/lef_dropin.py on altered copies of the committed base abstract
views/etamine_bgs.lef (CI has no layouts): each alteration fails exactly its
item class with exit 1; the identical copy and a copy with the pins in
another order pass; a missing file, an unknown line inside the MACRO and a
LEF without MACRO fail.

    python3 tests/dropin/test_lef_dropin.py DIR

writes the altered copies into DIR, for running the check by hand."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "dropin" / "lef_dropin.py"
BASE = ROOT / "views" / "etamine_bgs.lef"
CLASSES = ("MACRO", "PIN names", "PIN DIRECTION/USE", "PIN PORT shapes", "OBS", "M9 straps")


def replace_once(text, old, new):
    """The alteration must hit exactly one place, or the case proves nothing."""
    assert text.count(old) == 1, f"{old!r} found {text.count(old)} times"
    return text.replace(old, new)


def block(text, start, end):
    """The lines from start to end inclusive, found once."""
    assert text.count(start) == 1, f"{start!r} found {text.count(start)} times"
    head = text.index(start)
    tail = text.index(end, head) + len(end)
    return text[head:tail]


def pin_moved(text):
    # ahb_haddr[0]'s one RECT 0.1 um up
    return replace_once(text, "RECT  0 102.816 0.084 102.84 ;", "RECT  0 102.916 0.084 102.94 ;")


def pin_layer(text):
    pin = block(text, "  PIN ahb_haddr[0]\n", "  END ahb_haddr[0]\n")
    return replace_once(text, pin, replace_once(pin, "LAYER M4 ;", "LAYER M5 ;"))


def pin_removed(text):
    return replace_once(text, block(text, "  PIN ahb_haddr[0]\n", "  END ahb_haddr[0]\n"), "")


def size_changed(text):
    return replace_once(text, "SIZE 217.296 BY 144.72 ;", "SIZE 217.512 BY 144.72 ;")


def obs_removed(text):
    # the second RECT of M5's blockage, the part beside the notch
    obs = block(text, "\n    LAYER M5 ;\n", "\n    LAYER M6 ;\n")
    return replace_once(text, obs, replace_once(obs, "     RECT  0 86.4 130.464 144.72 ;\n", ""))


def strap_moved(text):
    # VDD's first M9 strap 0.1 um east
    return replace_once(text, "RECT  210.26 2.151 211.86 85.4 ;", "RECT  210.36 2.151 211.96 85.4 ;")


def unparsed(text):
    return replace_once(text, "  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  PROPERTY grade \"sg1066\" ;\n")


def no_macro(text):
    return text[:text.index("MACRO etamine_bgs")] + "END LIBRARY\n"


def reordered(text):
    # the supply pins first, as ECO-1's abstract writes them
    supplies = block(text, "  PIN VDD\n", "  END VSS\n")
    return replace_once(text.replace(supplies, ""), "  SIZE 217.296 BY 144.72 ;\n",
                        "  SIZE 217.296 BY 144.72 ;\n" + supplies)


# case: (alteration, the classes that must fail and no other, a difference
# line); a strap is a supply pin's shape, so its move fails both classes
FAILING = {
    "pin_moved": (pin_moved, ("PIN PORT shapes",),
                  "ahb_haddr[0]: base M4 RECT 0 102.816 0.084 102.84; grade M4 RECT 0 102.916 0.084 102.94"),
    "pin_layer": (pin_layer, ("PIN PORT shapes",),
                  "ahb_haddr[0]: base M4 RECT 0 102.816 0.084 102.84; grade M5 RECT 0 102.816 0.084 102.84"),
    "pin_removed": (pin_removed, ("PIN names",), "ahb_haddr[0] only in base"),
    "size_changed": (size_changed, ("MACRO",), "SIZE: base 217.296 144.72, grade 217.512 144.72"),
    "obs_removed": (obs_removed, ("OBS",), "M5: base RECT 0 86.4 130.464 144.72; grade -"),
    "strap_moved": (strap_moved, ("PIN PORT shapes", "M9 straps"),
                    "VDD: strap RECT 210.26 2.151 211.86 85.4 (width 1.6) only in base"),
}
BROKEN = {
    "unparsed": (unparsed, "unparsed in macro: PROPERTY grade \"sg1066\" ;"),
    "no_macro": (no_macro, ": no MACRO"),
}
PASSING = {"identical": lambda text: text, "reordered": reordered}


def run(base, grade):
    done = subprocess.run([sys.executable, str(SCRIPT), str(base), str(grade)], capture_output=True, text=True)
    return done.returncode, done.stdout.splitlines()


def write(folder, name, alter):
    path = Path(folder) / f"{name}.lef"
    path.write_text(alter(BASE.read_text()))
    return path


def class_lines(lines):
    return {c: next(l for l in lines if l.startswith(c + ": ")) for c in CLASSES}


@pytest.mark.parametrize("name", sorted(PASSING))
def test_passes(tmp_path, name):
    status, lines = run(BASE, write(tmp_path, name, PASSING[name]))
    assert status == 0, lines
    assert lines[-1] == "DROPIN: PASS"
    assert all(": PASS " in line for line in class_lines(lines).values())


@pytest.mark.parametrize("name", sorted(FAILING))
def test_fails_on_alteration(tmp_path, name):
    alter, failing, shown = FAILING[name]
    status, lines = run(BASE, write(tmp_path, name, alter))
    assert status == 1, lines
    for title, line in class_lines(lines).items():
        assert (": FAIL " in line) == (title in failing), line
    assert f"  {shown}" in lines, lines
    assert lines[-1] == f"DROPIN: FAIL ({len(failing)} of 6 item classes)"


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_fails_on_unreadable(tmp_path, name):
    alter, shown = BROKEN[name]
    status, lines = run(BASE, write(tmp_path, name, alter))
    assert status == 1, lines
    assert lines[0].startswith("lef_dropin: ERROR ") and shown in lines[0], lines
    assert lines[-1] == "DROPIN: FAIL (not checked)"


def test_fails_on_missing_file(tmp_path):
    status, lines = run(BASE, tmp_path / "absent.lef")
    assert status == 1, lines
    assert "cannot read" in lines[0]


if __name__ == "__main__":
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = {**{n: c[0] for n, c in FAILING.items()}, **{n: c[0] for n, c in BROKEN.items()}, **PASSING}
    for name, alter in sorted(cases.items()):
        print(write(folder, name, alter))
