Drop-in check: speed grade sg1066 in the base's slot
====================================================

The grade's LEF abstract (sg1066, clk_core 0.9375 ns) against the base's,
failing on any difference that would keep the grade out of the base's slot
in the SoC. Working tree of ``8c98875`` (check uncommitted), Python 3.11.7,
pytest 9.2.0, 2026-12-22.

What it compares
----------------

Script ``tests/dropin/lef_dropin.py BASE GRADE`` (in ``tools/`` when the
runs below were made; same script); one line per item class, PASS or FAIL
with a count, at most 20 differences listed under a FAIL.

.. list-table::
   :header-rows: 1

   * - Item class
     - Compared
     - Rule
   * - MACRO
     - name, CLASS, SIZE, ORIGIN, SYMMETRY, SITE, FOREIGN, UNITS DATABASE
     - equal; absent ORIGIN is 0 0, absent SYMMETRY or SITE is none
   * - PIN names
     - set of pin names
     - equal
   * - PIN DIRECTION/USE
     - DIRECTION, USE, SHAPE of each pin in both
     - equal
   * - PIN PORT shapes
     - each PORT's LAYER line and RECT/POLYGON shapes
     - exact coordinates; ports a multiset, shapes in a port a set
   * - OBS
     - per layer, the set of shapes
     - exact; a layer blocked on one side only differs
   * - M9 straps
     - M9 shapes of each USE POWER/GROUND pin
     - count, widths (shorter side), positions exact

- Coordinates compared as decimals: ``102.84`` equals ``102.840``; no floats.
- Order of pins, ports and shapes does not count: the SoC reads geometry, not
  the writer's order.
- Exit 1 on any difference; on a missing or unreadable file; on a line the
  parser does not know, inside a MACRO or outside; on a LEF without MACRO; on
  a base without supply shapes on M9; on a class with nothing compared.
  Last line ``DROPIN: PASS`` or ``DROPIN: FAIL (...)``.

OBS: exact, not coverage
------------------------

- The abstract stage writes with ``write_abstract_lef
  -bloat_occupied_layers``: every occupied layer is one die-sized blockage,
  cut to the L (two rectangles a layer). Wiring under it never reaches the
  LEF.
- Two layouts of the same outline and the same layers in use therefore give
  the same rectangles: the exact comparison is possible, and it is kept.
  Per-layer coverage or union area is not needed (see ECO-1 below).
- A grade that occupies a layer the base leaves free (or the reverse) fails
  OBS: the SoC's router sees a different blockage.

Commands
--------

- ``make dropin-test``: ``python3 -m pytest -q tests/dropin/test_lef_dropin.py``;
  a prerequisite of ``make test``.
- ``make sg1066-dropin``: the check on ``build/layout/views/etamine_bgs.lef``
  (base) and ``build/sg1066/layout/views/etamine_bgs.lef`` (grade), report
  in ``build/sg1066/dropin.txt``, the goal failing with the check. Builds
  neither abstract.
- ``python3 tests/dropin/test_lef_dropin.py DIR``: writes the test's altered
  copies of ``views/etamine_bgs.lef`` into DIR.

Seen to fail
------------

Copies written by ``python3 tests/dropin/test_lef_dropin.py
/tmp/dropin-cases``; each run as ``python3 tests/dropin/lef_dropin.py
views/etamine_bgs.lef /tmp/dropin-cases/CASE.lef``. Every other class
printed PASS.

.. list-table::
   :header-rows: 1

   * - CASE
     - Alteration
     - Exit
     - Lines printed
   * - ``pin_moved``
     - ``ahb_haddr[0]`` RECT 0.1 um up
     - 1
     - ``PIN PORT shapes: FAIL 1 difference, 795 pins, 872 base shapes
       compared``; ``ahb_haddr[0]: base M4 RECT 0 102.816 0.084 102.84;
       grade M4 RECT 0 102.916 0.084 102.94``
   * - ``pin_layer``
     - ``ahb_haddr[0]`` on M5, not M4
     - 1
     - ``PIN PORT shapes: FAIL 1 difference, ...``; ``ahb_haddr[0]: base M4
       RECT 0 102.816 0.084 102.84; grade M5 RECT 0 102.816 0.084 102.84``
   * - ``pin_removed``
     - PIN ``ahb_haddr[0]`` deleted
     - 1
     - ``PIN names: FAIL 1 difference, 795 pins compared``;
       ``ahb_haddr[0] only in base``
   * - ``size_changed``
     - SIZE 217.512 BY 144.72
     - 1
     - ``MACRO: FAIL 1 difference, 8 attributes compared``; ``SIZE: base
       217.296 144.72, grade 217.512 144.72``
   * - ``obs_removed``
     - M5's second OBS RECT deleted
     - 1
     - ``OBS: FAIL 1 difference, 16 layers, 32 base shapes compared``;
       ``M5: base RECT 0 86.4 130.464 144.72; grade -``
   * - ``strap_moved``
     - VDD's strap at x 210.26 moved 0.1 um east
     - 1
     - ``M9 straps: FAIL 2 differences, 79 base straps (VDD 39, VSS 40)
       compared``; ``VDD: strap RECT 210.26 2.151 211.86 85.4 (width 1.6)
       only in base``; also ``PIN PORT shapes: FAIL`` (a strap is a pin
       shape)
   * - ``unparsed``
     - ``PROPERTY grade "sg1066" ;`` in the MACRO
     - 1
     - ``lef_dropin: ERROR /tmp/dropin-cases/unparsed.lef:12: unparsed in
       macro: PROPERTY grade "sg1066" ;``
   * - ``no_macro``
     - everything from ``MACRO`` cut
     - 1
     - ``lef_dropin: ERROR /tmp/dropin-cases/no_macro.lef: no MACRO``
   * - ``absent`` (no file)
     - none written
     - 1
     - ``lef_dropin: ERROR /tmp/dropin-cases/absent.lef: cannot read (No
       such file or directory)``

- Passed (exit 0, ``DROPIN: PASS``): ``identical`` and ``reordered`` (VDD
  and VSS moved before the signal pins).
- ``make dropin-test``: ``11 passed`` (the eight cases above with files,
  the missing file, the two passing copies).

ECO-1 against the base
----------------------

``python3 tests/dropin/lef_dropin.py views/etamine_bgs.lef
views/eco1/etamine_bgs.lef``: exit 0.

::

   MACRO: PASS 8 attributes
   PIN names: PASS 795 pins
   PIN DIRECTION/USE: PASS 795 pins
   PIN PORT shapes: PASS 795 pins, 872 base shapes
   OBS: PASS 16 layers, 32 base shapes
   M9 straps: PASS 79 base straps (VDD 39, VSS 40)
   DROPIN: PASS

- Text difference of the two files: pin order only. ECO-1's writer puts
  PIN VDD and PIN VSS (93 lines) before the signal pins, the base after
  them; every line is otherwise equal, the ``generated-by`` line included.
- OBS equal: ECO-1's new metal (M1 to M4) lies on layers the base already
  blocks over the whole L, so the bloated blockage does not change. No OBS
  difference arose; the exact per-layer comparison stands.
- A check comparing the files line by line would have failed ECO-1 on the
  order alone; the set comparison passes it.

Open
----

- ``make sg1066-dropin`` in this tree: exit 2, ``lef_dropin: ERROR
  build/layout/views/etamine_bgs.lef: cannot read (No such file or
  directory)``; neither built abstract exists yet. No layout was run for
  this record.
