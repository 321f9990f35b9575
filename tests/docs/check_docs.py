#!/usr/bin/env python3
"""Parses the repository's reStructuredText documents with docutils and fails
on any message of level WARNING (2) or above, printed as file:line: message.
Also fails on a file it cannot read, on docutils missing and on no files."""

# Directives and roles: the project's documents are plain reStructuredText.
# Sphinx-only markup (.. code-block::, :doc:, :ref:, .. toctree::) is
# converted to docutils markup in the documents, not registered here, so an
# unknown directive or role is an error like any other.

import argparse
import io
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WARNING = 2
# One message in the warning stream: "source:line: (TYPE/level) text".
MESSAGE = re.compile(r"^(?P<source>.*?):(?P<line>\d*): \((?P<type>[A-Z]+)/(?P<level>\d)\) (?P<text>.*)$")


def fail(message):
    print(f"check_docs: {message}", file=sys.stderr)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", nargs="+", metavar="FILE",
                        help="check only these files (paths as given), not the repository's")
    return parser.parse_args()


def load_docutils():
    """docutils is the check: without it nothing is checked, so it is a failure."""
    try:
        import docutils.core as core
    except ImportError as error:
        fail(f"docutils missing ({error}); install it: python3 -m pip install docutils")
    return core


def repository_files():
    """Tracked .rst files, so that build output and untracked copies do not
    count. Without git (a tarball, no git installed) a walk of the tree
    stands in, skipping .git and build/."""
    try:
        listed = subprocess.run(["git", "-C", str(ROOT), "ls-files", "-z", "*.rst"],
                                capture_output=True, check=True)
        return [ROOT / name for name in listed.stdout.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        pass
    found = []
    for folder, subfolders, names in os.walk(ROOT):
        subfolders[:] = sorted(name for name in subfolders if name not in (".git", "build"))
        found += [Path(folder) / name for name in sorted(names) if name.endswith(".rst")]
    return found


def shown(path):
    """Path relative to the root when under it, as git and the documents name it."""
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def parse(core, path):
    """Messages of one document at level WARNING or above, as [file, line, text].
    Every reported message goes to the warning stream, also those of
    transforms and includes that the tree does not hold in place, so the
    stream is read rather than the tree."""
    text = Path(path).read_bytes().decode("utf-8")
    stream = io.StringIO()
    settings = {
        "report_level": 1,             # info and up reach the stream
        "halt_level": 5,               # never stop: every message is listed
        "warning_stream": stream,
        "file_insertion_enabled": True,  # includes resolve relative to the file
        "raw_enabled": False,
        # .. code:: blocks unhighlighted: with Pygments absent docutils warns,
        # so the result would depend on the machine rather than the markup.
        "syntax_highlight": "none",
        "input_encoding": "utf-8",
        "_disable_config": True,       # no docutils.conf from HOME or the tree
    }
    # source_path names the file, so includes resolve against its folder.
    core.publish_doctree(source=text, source_path=str(path), settings_overrides=settings)
    # A message is its header line and the lines up to the first blank one
    # (the detail, e.g. which table line); the quoted source after it is left out.
    messages = []
    current = None
    for line in stream.getvalue().splitlines():
        match = MESSAGE.match(line)
        if match:
            current = None
            if int(match["level"]) >= WARNING:
                current = [shown(match["source"]) if match["source"] else shown(path),
                           match["line"] or "?", f"({match['type']}/{match['level']}) {match['text']}"]
                messages.append(current)
        elif not line.strip():
            current = None
        elif current is not None:
            current[2] += " " + line.strip()
    return messages


def main():
    options = arguments()
    core = load_docutils()
    files = [Path(name) for name in options.files] if options.files else repository_files()
    if not files:
        fail("no .rst files found")
    warnings = 0
    unreadable = 0
    for path in files:
        try:
            messages = parse(core, path)
        except (OSError, UnicodeDecodeError) as error:
            print(f"{shown(path)}: cannot read: {error}")
            unreadable += 1
            continue
        for source, line, text in messages:
            print(f"{source}:{line}: {text}")
        warnings += len(messages)
    summary = f"check_docs: {len(files)} files, {warnings} warnings"
    if unreadable:
        summary += f", {unreadable} unreadable"
    print(summary)
    return 1 if warnings or unreadable else 0


if __name__ == "__main__":
    sys.exit(main())
