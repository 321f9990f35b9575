Route R6: release run
=====================

``signoff run ... --release -j 8 --out build/so-r6-release`` on route R6
(runs/route-r6.rst), with ``[files]`` pointed at that layout's folder;
configuration, bench and the locked limits of commit ``5268b14`` (the lock
with the outline goal). Started first in the session, in the background.
38 min.

Verdict
-------

::

    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS etamine_bgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- goals: ``die_area_um2`` 31,447 um2 (at most 31,750), the lock's outline
  goal.
- record: 18 figures compared with ``runs/signoff.csv`` (the R6 row), each
  within its band.
- Checks and figures equal the whole run's (runs/signoff-r6.rst); the release
  bars found no failure and no open item in sign-off's own checks.

What went unchecked
-------------------

- drc: the deck ran on 66 of the die's 330 windows, as in the whole run
  (``note: the deck ran on 66 of the die's 330 windows; --seed draws
  others``). The other 264 windows were not read by this run.
- drc: 58,468 markers lie in 14 rules that stock blocks break, not judged.
- lvs: the SRAM macros are black boxes taken as their LEF pins; the kit has
  no LVS deck, so metal and vias were traced to cell pins and no device was
  extracted.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views and the 3 mW a macro of the requirements (estimates).
- The project's own placement wire-capacitance measurement is not part of
  sign-off; it missed on R6 (14.1% / 29.2%, runs/signoff-r6.rst).
