Documents check
===============

Every reStructuredText document of the repository parsed by docutils 0.19;
working tree of ``41b8a20``.

What it checks
--------------

- Files: the tracked ``*.rst`` (``git ls-files``); a walk of the tree where
  git is absent. A new document counts once committed.
- Parse: report level info, halt level 5, messages read from the warning
  stream, so those of transforms and includes count too.
- Fails (exit 1) on any message of level WARNING (2) or above, printed as
  ``file:line: (TYPE/level) message``.
- Fails also on a file it cannot read, on docutils missing and on no files.
- Includes resolve against the including file's folder; raw input off; no
  ``docutils.conf`` read.
- Code blocks unhighlighted: without Pygments docutils warns on a language
  argument, and the result would depend on the machine.
- Sphinx directives and roles are not registered: an unknown one fails like
  any other message. The one found (``code-block``) is now a plain literal
  block.
- Last line: ``check_docs: N files, M warnings``.

Commands
--------

- ``make docs-check``: ``python3 tests/docs/check_docs.py``, the repository
  (the script stood in ``tools/`` when the runs below were made).
- ``make docs-check-broken``: the check on ``tests/docs/broken_table.rst.txt``,
  the Figures section of the Release 1.3 record before mending; passes only
  on exit 1 with a warning line.
- ``python3 tests/docs/check_docs.py --files FILE...``: the given files only.
- Both targets are prerequisites of ``make test``; CI installs docutils next
  to pytest.

Seen to fail
------------

Before mending, ``python3 tests/docs/check_docs.py --files runs/release-1.3.rst``,
exit 1:

::

   runs/release-1.3.rst:138: (ERROR/3) Malformed table. Text in column margin in table line 15.
   check_docs: 1 files, 1 warnings

The repository before mending: ``check_docs: 36 files, 7 warnings``, exit 1
(the four tables and three titles below; Pygments is installed here, so
the code block raised none).

Mended
------

Markup only; no text changed.

- ``runs/release-1.3.rst``: Figures table, rtl check cells of 30 characters
  in 28-character columns ran into the margin; columns widened to 30.
- ``doc/flow_template.rst``: Metal-only ECO table, the delta row's step
  cell of 22 characters in a 21-character column, and step names on two
  lines, which a simple table reads as two rows; now a grid table.
- ``runs/place-r6.rst``: Figures table, the inner-corner congestion label of
  43 characters in a 42-character column; column widened to 43.
- ``runs/signoff-s1.rst``: Own measurements on route S1, the IR-drop label
  of 40 characters in a 38-character column and the clock rows' S1 cells
  of 22 characters in a 13-character column; columns widened to 40 and 22.
- ``runs/route-r3.rst``: title underline one character short.
- ``runs/route-r4.rst``: title underline one character short.
- ``runs/route-r6.rst``: title underline one character short.
- ``flow/platform/README.rst``: Sphinx ``.. code-block:: sh``, which warns
  without Pygments; now a literal block (``::``).

Passing
-------

- ``make docs-check``: ``check_docs: 36 files, 0 warnings``, exit 0.
- With this record (``--files`` on the 36 and this one):
  ``check_docs: 37 files, 0 warnings``, exit 0.
- ``make docs-check-broken``: exit 0, ``docs-check-broken: the check failed
  on the broken table, as it must``.
- Testbench (locked) parses clean as it stands; not edited.
