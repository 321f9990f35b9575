DRC windows read on the release layouts
=======================================

Which of the die's 330 DRC windows the sign-off runs on route R7a's layout
(release 1.0) and on route R8's (release 1.1, section below) read, taken
from their output folders. No DRC was run for this; no window was
derived from a seed.

Runs
----

report.json records no commit; the commits below are the project
records'.

- so-r7a-full: ``signoff run`` with ``[files]`` on ``build/r7a/layout``,
  ``--out build/so-r7a-full``; recorded in ``cdf04fb``.
- rel whole: ``make signoff SIGNOFF_THREADS=8`` in the release 1.0 clone
  at ``beff90f`` (``signoff run signoff/etamine_bgs.toml --record -j 8``);
  the clone's ``build/signoff/etamine_bgs`` (Release 1.0, Runs).
- rel --release: ``signoff run signoff/etamine_bgs.toml --release -j 8
  --out build/so-release`` from a second checkout of ``beff90f``, on the
  clone's build (Release 1.0, Runs).
- so-r7a-drc2 to so-r7a-drc6: ``signoff run ... --only drc --seed N --out
  build/so-r7a-drcN``, N = 2 to 6, on route R7a's layout; recorded in
  ``fcbdba9`` (Release 1.0, What failed or went unchecked).
- so-r6-release: ``signoff run ... --release -j 8 --out
  build/so-r6-release`` on route R6, configuration of ``5268b14`` (Route R6:
  release run).
- Layouts: all but so-r6-release read DEF SHA-256 ``bbd66ef3...``
  (report.json ``inputs``); so-r6-release read ``4aceda9e...``.
- GDS: the clone's ``6_final.gds`` is ``4af4121f...``, route R7a's
  ``a04a9165...``; the clips of one window from the two are equal apart from
  the GDS dates.

What the reports show
---------------------

- report.json, drc check: ``deck`` item "ran 258 rules"; note "the deck ran
  on 66 of the die's 330 windows; --seed draws others"; figure
  ``drc_stock_markers``. No window list, no seed, no commit.
- Console log of each run: the same note. No window list.
- ``drc/deck.drc``: the flow's KLayout deck, the same file in all nine runs;
  it names no window.
- ``drc/windowK.log.cmd``, K = 0 to 65: ``klayout -b -r deck.drc -rd
  input=windowK.gds ...``. K is the run's own count, not a die index.
- ``drc/windowK.log``: ``DECK FINISHED``; ``drc/windowK.lyrdb``: that
  clip's markers. Neither places the window.
- ``drc/windowK.gds``: the clip the deck read. Top cell ``etamine_bgs``, the
  die outline (layer 235, 0 to 217.296 x 0 to 144.72 um) and the shapes about
  one window: so-r7a-full ``window0.gds`` has its vias within x 157.428 to
  168.516, y 18.672 to 29.556 um.
- ``drc/violations.txt``: every marker of all nine runs lies within a clip
  of its run.
- The window list is therefore the set of clips in each run's ``drc/``; a
  window is known by the clip's SHA-256 with the GDS dates zeroed.
- Seeds are printed by no report: the table's are the command lines'.

Windows read
------------

Distinct new counts follow the table's order. Markers are
``drc_stock_markers`` of each run's report.json; ``drc_violations`` is 0 in
all nine.

=============  ==============  ============  ============  =============  ========
run            seed            windows read  distinct new  stock markers  DEF
=============  ==============  ============  ============  =============  ========
so-r7a-full    none (default)  66 of 330     66            57,341         bbd66ef3
rel whole      none (default)  66 of 330     0             57,341         bbd66ef3
rel --release  none (default)  66 of 330     0             57,341         bbd66ef3
so-r7a-drc2    2               66 of 330     39            57,879         bbd66ef3
so-r7a-drc3    3               66 of 330     29            58,850         bbd66ef3
so-r7a-drc4    4               66 of 330     23            56,209         bbd66ef3
so-r7a-drc5    5               66 of 330     17            56,595         bbd66ef3
so-r7a-drc6    6               66 of 330     18            57,613         bbd66ef3
so-r6-release  none (default)  66 of 330     other layout  58,468         4aceda9e
=============  ==============  ============  ============  =============  ========

Windows shared by each pair of runs on DEF ``bbd66ef3``:

===============  ==  ==  ==  ==  ==  ==  ==  ==  ==============
run              1   2   3   4   5   6   7   8   with any other
===============  ==  ==  ==  ==  ==  ==  ==  ==  ==============
1 so-r7a-full    66  66  66  27  25  20  19  23  66
2 rel whole      66  66  66  27  25  20  19  23  66
3 rel --release  66  66  66  27  25  20  19  23  66
4 so-r7a-drc2    27  27  27  66  21  18  22  18  56
5 so-r7a-drc3    25  25  25  21  66  26  20  23  54
6 so-r7a-drc4    20  20  20  18  26  66  23  18  52
7 so-r7a-drc5    19  19  19  22  20  23  66  19  53
8 so-r7a-drc6    23  23  23  18  23  18  19  66  48
===============  ==  ==  ==  ==  ==  ==  ==  ==  ==============

Union
-----

- Runs 1 to 8 on the release layout: 192 distinct windows of 330 (58.2%);
  138 windows read by none.
- The whole run, the clone's whole run and the release run read the same 66
  windows.
- Six draws (default, seeds 2 to 6): 76 windows read by one draw, 55 by two,
  37 by three, 21 by four, 3 by five, none by all six.
- so-r6-release judged route R6's layout: its clips share no content with
  these and are outside the union.

Release 1.1
-----------

The same reading on release 1.1's layout (route R8's, DEF SHA-256
``2e596cf2...``), from the folders of its runs (``runs/release-1.1.rst``):

- rel whole: ``make signoff SIGNOFF_THREADS=8`` in the clean clone at
  ``7cfd9f2``; its ``build/signoff/etamine_bgs``.
- rel --release: ``signoff run signoff/etamine_bgs.toml --release -j 8
  --out build/so-release`` from a checkout of ``e744c72``, same build.
- so-drc2 to so-drc4: ``signoff run signoff/etamine_bgs.toml --only drc
  --seed N -j 4`` (seed 2) and ``-j 3`` (seeds 3, 4), ``--out
  build/so-drcN``, in the clone, same build; 10 to 13 min each. Each passed
  (``drc_violations`` 0).

Command::

    python3 runs/drc_windows.py --release "rel --release" \
      --run "rel whole=default=B/signoff/etamine_bgs" \
      --run "rel --release=default=B/so-release" \
      --run "so-drc2=2=B/so-drc2" --run "so-drc3=3=B/so-drc3" \
      --run "so-drc4=4=B/so-drc4"

with B the clone's ``build/``. Its output::

    =============  ==============  ============  ============  =============  ========
    run            seed            windows read  distinct new  stock markers  DEF
    =============  ==============  ============  ============  =============  ========
    rel whole      none (default)  66 of 330     66            58,022         2e596cf2
    rel --release  none (default)  66 of 330     0             58,022         2e596cf2
    so-drc2        2               66 of 330     40            58,273         2e596cf2
    so-drc3        3               66 of 330     31            59,798         2e596cf2
    so-drc4        4               66 of 330     22            57,659         2e596cf2
    =============  ==============  ============  ============  =============  ========

    Union on DEF 2e596cf2: 159 distinct windows of 330 (48.2%); 171 read by none.

    ===============  ==  ==  ==  ==  ==  ==============
    run              1   2   3   4   5   with any other
    ===============  ==  ==  ==  ==  ==  ==============
    1 rel whole      66  66  26  22  22  66
    2 rel --release  66  66  26  22  22  66
    3 so-drc2        26  26  66  23  18  48
    4 so-drc3        22  22  23  66  20  46
    5 so-drc4        22  22  18  20  66  44
    ===============  ==  ==  ==  ==  ==  ==============

    Windows by the number of the 4 draws that read them (1 to 4): 78, 59, 20, 2.

- The whole run and the release run read the same 66 windows.
- With three extra draws: 159 distinct windows of 330 (48.2%); 171 read by
  none, on this layout, by any run made.
- Markers: ``drc_stock_markers`` of each run (rules that stock blocks
  break); ``drc_violations`` 0 in all five.

Generator
---------

::

    python3 runs/drc_windows.py --release LABEL --run LABEL=SEED=FOLDER ... [--windows]

- ``--run``: one a run, in the table's order; SEED is the command line's
  ``--seed`` or ``default``; FOLDER its ``--out``.
- The table above came from the same reading with the nine folders built in
  (``fcbdba9`` plus the script of that tree; release 1.0 clone's ``build/`` for
  the clone's two runs). Those folders no longer exist; the
  script now takes them as arguments and names none.
- Prints the tables and figures above; ``--windows`` adds each distinct
  window: hash, via extent in um, runs that read it.
- Refuses a run whose clip count differs from its note, whose clips repeat a
  window, or whose markers fall outside its clips. Seen to fail on copies of
  ``build/so-r7a-drc2`` with ``window1.gds`` replaced by ``window0.gds``
  ("two clips of one run are the same window") and with a marker added at
  (216.0, 143.0) um ("markers in no clip the deck read: 1").
- Seen to fail again with the present arguments, on the same two changes
  to a copy of release 1.1's ``so-drc2`` (exit 1, the same messages).
