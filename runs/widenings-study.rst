Widenings study: the placement forecast with the router's extraction-rule widenings
====================================================================================

A study of the placement wire-capacitance target (10% median, 25% at the
90th percentile, nets over 20 um, against OpenRCX of ``6_final``) by
estimate alone, on release 1.2's saved databases: whether the widenings of
``set_extraction_rules_file -widenings_file`` remove the forecast's constant
excess over extraction (``runs/scan-enable-study.rst``: 0.010 to 0.023 fF/um)
and keep its density dependence. No placement or routing was rerun.

Runs
----

=========  =================================================================  ===============================
run        what                                                               made by
=========  =================================================================  ===============================
W1         16 widenings files on release 1.2's ``3_place.odb``: placement     ``flow/measure/widenings/``,
           forecast measured by ``flow/measure/wirecap.py`` as it stands;     command below
           the router's extraction of ``6_final.odb`` with each file
probes     format and scope of the widenings: parse, placement and            router scripts in
           global-route estimates, extraction, order of the calls             ``/var/cache/etamine/widen/probe``
=========  =================================================================  ===============================

W1, from ``/var/cache/etamine/widen``, each ``tries_in/NAME.txt`` holding
the lines of the tries table::

   python3 /work/main/flow/measure/widenings/study.py --layout layout \
     --platform /work/main/build/platform/asap7 --work work \
     --try none=tries_in/none.txt --try M2_M3_1000=tries_in/M2_M3_1000.txt ...

The study now takes the router command from the tools' make variables
(``--router``, ``$(PNR)``); the same run from the repository root::

   make measure-widenings WIDENINGS_LAYOUT=/var/cache/etamine/widen/layout \
     WIDENINGS_WORK=/var/cache/etamine/widen/work \
     WIDENINGS_TRIES="none=/var/cache/etamine/widen/tries_in/none.txt ..."

- Databases: release 1.2's base, rebuilt in ``build/layout``
  (``/var/cache/etamine/route_base.log``, ``done 0``); final DEF SHA-256
  ``3042b6ac...``, equal to release 1.2's (``runs/release-1.2.rst``);
  ``3_place.odb`` SHA-256 ``85743a28...``. Copies of ``3_place`` to
  ``6_final`` with their stamps in ``/var/cache/etamine/widen/layout``
  (LAYOUT); results in ``/var/cache/etamine/widen/work`` (WORK), tables in
  ``WORK/tables.rst``.
- Settings: the run's own, read from its ``6_final.inputs`` stamp; platform
  copy ``build/platform/asap7``, read only.
- Reference: OpenRCX of ``6_final.def`` with the kit's rules, made by
  ``wirecap.py`` (``extract.tcl`` in OpenROAD). OpenROAD reads no
  widenings: the reference is the same for every try.
- The router 0.25.0, 4 threads; W1 took 10 min for 16 tries (17:54 to 18:04).

Generator: ``flow/measure/widenings/``.

- ``study.py`` drives: the settings from the stamp, wire density and Steiner
  lengths once (``scan_enable/facts.py``, ``scan_enable/estimates.tcl``),
  then per try ``wirecap.py`` and the router's extraction.
- ``widened_pnr.sh`` is ``MEASURE_PNR`` for ``wirecap.py``: it runs each
  measurement script, in the router that ``study.py`` was given, under
  ``widened.tcl``, which adds ``-widenings_file`` to every
  ``set_extraction_rules_file`` call. ``estimate.tcl`` and
  ``wirecap.py`` run unchanged.
- ``extract.tcl``: the router's extraction of ``6_final.odb`` with the kit's
  rules and the try's file.
- ``tables.py``: the tables below. Its median and 90th percentile are checked
  equal to ``wirecap.json``'s, so the population is the measurement's.

Widenings file format
---------------------

Found by the probes and W1.

- One widening a line: ``LAYER_A LAYER_B NUMBER``, three words.
- Layers: technology layer names as the LEF spells them, routing or cut
  (``M4``, ``V4``). Refused with ``RCX-0594 ... cannot read 'LINE'``: a name
  not in the technology (``foo``, ``m2``, ``2``), a missing number, a fourth
  word.
- Lines that start with ``#`` are comments. An empty file is accepted and
  names no widening.
- Named by ``set_extraction_rules_file -widenings_file`` or
  ``extract_parasitics -widenings_file``. It holds for later extractions,
  also after ``set_extraction_rules_file`` without the option, until another
  file is named. An empty file ends it.
- LAYER_A: the layer whose wires gain capacitance. LAYER_B: the layer that
  they gain it against. LAYER_B equal to LAYER_A, or a cut layer: no change.
- NUMBER: the gain rises with it and stops rising at about 1000. On M4
  against M5: +0.6, +2.6, +9.2, +12.9 and +13.1 e-3 fF/um at 20, 40, 200,
  1000 and 5000 (W1). Negative numbers change nothing (-500 in W1; -20 in
  the probes). The tool's help gives no unit.
- Most of the gain is capacitance to ground. M4 against M5 at 1000: +21.5
  e-3 fF/um to ground, -8.7 coupling (probe, least squares over the
  21,889 nets of ``6_final`` routed over 5 um).
- Lines of one LAYER_A against two layers add, short of the full sum: M4
  against M3 and M5 at 1000 gave +27.1 e-3 fF/um, against 16.5 and 12.8
  alone (probe). The same pair given twice counts once (probe, two lines of
  M4 M5 500).

Where widenings act
-------------------

=======================  ==============================================================
estimate or extraction   with a widenings file
=======================  ==============================================================
placement forecast       no change: SPEF byte for byte that of no widening, 16 files,
                         layers as the database holds them (W1)
placement forecast       no change, layers free or all nets held to M4 or to M5
                         (probes: -0.5 to 100 on 10 layer pairs, 1000 on 11 pairs of
                         M2 to M7)
placement forecast       no change, 300 nets on a rule of 3x width (probe)
placement forecast       no change under each ``set_extraction_version``: main,
                         f48ff27f, e6c046fa, 164eeb49, 79f63564 (probe)
placement forecast       no change with the file named twice, after a plain rules
                         call, or with ``-flow`` (probe)
global-route estimate    no change (probe on ``5_global_route.odb``)
router's extraction      changes as the format above says (W1)
OpenRCX in OpenROAD      reads no widenings; the reference of the measurement
=======================  ==============================================================

- Placement forecast: ``estimate_parasitics -placement`` after
  ``set_extraction_rules_file`` with the kit's rules, as ``3_place`` and
  ``estimate.tcl`` make it. Router's extraction: ``extract_parasitics
  -widenings_file``.

Tries (W1)
----------

Placement forecast of release 1.2's ``3_place.odb`` against OpenRCX of
``6_final``, over measure-wirecap's population (7,297 nets over 20 um with the
same driver and loads). Error = (estimate - extracted) / extracted.
Router's extraction: change of ``6_final``'s per-net capacitance against no
widening, least squares on each net's routed length per layer, over the same
nets, in e-3 fF/um.

Placement forecast:

================  ==========  ========  =====  ========  ==================
try               file        median %  p90 %  signed %  SPEF as ``none``
================  ==========  ========  =====  ========  ==================
``none``          empty       9.1       26.3   +5.6      --
``M2_M3_1000``    M2 M3 1000  9.1       26.3   +5.6      same
``M3_M4_1000``    M3 M4 1000  9.1       26.3   +5.6      same
``M4_M5_1000``    M4 M5 1000  9.1       26.3   +5.6      same
``M5_M6_1000``    M5 M6 1000  9.1       26.3   +5.6      same
``M6_M7_1000``    M6 M7 1000  9.1       26.3   +5.6      same
``M7_M6_1000``    M7 M6 1000  9.1       26.3   +5.6      same
``M4_M3_1000``    M4 M3 1000  9.1       26.3   +5.6      same
``M4_M4_1000``    M4 M4 1000  9.1       26.3   +5.6      same
``M4_V4_1000``    M4 V4 1000  9.1       26.3   +5.6      same
``M4_M5_20``      M4 M5 20    9.1       26.3   +5.6      same
``M4_M5_40``      M4 M5 40    9.1       26.3   +5.6      same
``M4_M5_200``     M4 M5 200   9.1       26.3   +5.6      same
``M4_M5_5000``    M4 M5 5000  9.1       26.3   +5.6      same
``M4_M5_neg500``  M4 M5 -500  9.1       26.3   +5.6      same
``all_1000``      10 lines    9.1       26.3   +5.6      same
================  ==========  ========  =====  ========  ==================

Router's extraction of ``6_final``, e-3 fF/um per layer, and the median
change of a net's capacitance:

================  ======  ======  ======  ======  ======  ======  ========
try               M2      M3      M4      M5      M6      M7      median %
================  ======  ======  ======  ======  ======  ======  ========
``none``          0       0       0       0       0       0       0
``M2_M3_1000``    +23.9   +1.3    -1.2    -0.3    0.0     -0.5    +0.77
``M3_M4_1000``    +0.2    +9.7    -0.3    -0.3    0.0     -0.2    +0.61
``M4_M5_1000``    -1.3    +0.7    +12.9   -0.2    -0.1    -0.6    +1.17
``M5_M6_1000``    -0.5    -0.1    -0.3    +15.8   -0.2    -0.5    +0.62
``M6_M7_1000``    -0.2    +0.1    -0.3    +0.2    +10.1   +0.3    +0.07
``M7_M6_1000``    -0.3    +0.1    -0.3    +0.1    -0.2    +10.3   0.00
``M4_M3_1000``    -1.2    0.0     +16.6   0.0     +0.2    -0.6    +1.50
``M4_M4_1000``    0       0       0       0       0       0       0
``M4_V4_1000``    0       0       0       0       0       0       0
``M4_M5_20``      0.0     0.0     +0.6    0.0     0.0     0.0     +0.07
``M4_M5_40``      -0.1    +0.2    +2.6    +0.1    0.0     +0.1    +0.31
``M4_M5_200``     -0.8    +0.6    +9.2    +0.1    0.0     -0.1    +0.97
``M4_M5_5000``    -1.3    +0.7    +13.1   -0.2    -0.1    -0.7    +1.17
``M4_M5_neg500``  0       0       0       0       0       0       0
``all_1000``      +20.9   +27.5   +24.3   +24.5   +33.7   +6.7    +13.93
================  ======  ======  ======  ======  ======  ======  ========

- ``all_1000``: each of M2 to M7 against the layers above and below it, at
  1000 (10 lines).
- 0: no net changed; 0.0: changes under 0.05 e-3 fF/um.
- "same": the try's placement SPEF equals that of ``none`` byte for byte.
- ``none`` reproduces release 1.2's figures: 9.1 / 26.3% at placement,
  7.9 / 22.1% at global route (``runs/release-1.2.rst``).

Excess by density, every try
  Other nets' wire per um2 around each net in ``6_final``
  (``scan_enable/facts.py``). Forecast fF/um: median of the estimate over the
  net's Steiner length at placement; OpenRCX fF/um: median of the extracted
  figure over the routed length; excess: their difference. The 16 tries give
  the same row to the last digit.

  ==============  =====  ==============  =============  ============  ========
  density um/um2  nets   forecast fF/um  OpenRCX fF/um  excess fF/um  signed %
  ==============  =====  ==============  =============  ============  ========
  0 to 3          464    0.158           0.136          +0.021        +13.0
  3 to 4          588    0.160           0.139          +0.021        +11.6
  4 to 5          996    0.163           0.145          +0.018        +8.9
  5 to 6          1,144  0.167           0.150          +0.017        +6.3
  6 to 7          810    0.176           0.162          +0.014        +5.2
  7 to 8          758    0.186           0.174          +0.012        +4.2
  8 to 9          828    0.192           0.180          +0.012        +3.3
  9 to 11         1,182  0.202           0.190          +0.012        +3.4
  11 and over     527    0.221           0.205          +0.016        +5.0
  ==============  =====  ==============  =============  ============  ========

Outcome
-------

Widenings remove the constant excess and keep the density dependence: no.

- The placement forecast does not read widenings: every file leaves its
  SPEF unchanged byte for byte, and the figures stay 9.1 / 26.3% (+5.6%
  signed). The excess stays +0.021 fF/um under 4 um/um2 and +0.012 at 7 to
  11.
- Where widenings act, in the router's extraction, they only add
  capacitance: negative numbers change nothing. The forecast's excess
  needs capacitance taken away.
- OpenRCX, the measurement's reference, reads no widenings.
- Nothing fitted; no widenings file under ``flow/platform``. The flow is
  unchanged.

Files
-----

- ``flow/measure/widenings/study.py``, ``tables.py``, ``widened.tcl``,
  ``widened_pnr.sh``, ``extract.tcl``: the generator of W1.
- This record.
