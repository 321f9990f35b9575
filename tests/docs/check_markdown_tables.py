#!/usr/bin/env python3
"""Checks the Markdown tables of the repository: in each table the header row,
the delimiter row and every body row must have the same number of cells.
A header whose delimiter row has another count is not a table to a Markdown
reader, which shows it as text. Prints file:line: message for each fault and
fails on any fault, on a file it cannot read and on no files."""

# A pipe inside a code span (backticks) or escaped as \| is text, not a
# cell border. Fenced code blocks are skipped.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# delimiter row: cells of dashes with optional colons, at least one pipe
DELIMITER_CELL = re.compile(r"^\s*:?-+:?\s*$")
FENCE = re.compile(r"^\s{0,3}(`{3,}|~{3,})")
# lines that start another block and so end a table
BLOCK_START = re.compile(r"^\s{0,3}(#{1,6}\s|>|[-*+]\s|\d+[.)]\s|```|~~~)")


def fail(message):
    print(f"check_markdown_tables: {message}", file=sys.stderr)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", nargs="+", metavar="FILE",
                        help="check only these files (paths as given), not the repository's")
    return parser.parse_args()


def repository_files():
    """Tracked .md files, so that build output does not count. Without git a
    walk of the tree stands in, skipping .git and build/."""
    try:
        listed = subprocess.run(["git", "-C", str(ROOT), "ls-files", "-z", "*.md"],
                                capture_output=True, check=True)
        return [ROOT / name for name in listed.stdout.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        pass
    found = []
    for folder, subfolders, names in os.walk(ROOT):
        subfolders[:] = sorted(name for name in subfolders if name not in (".git", "build"))
        found += [Path(folder) / name for name in sorted(names) if name.endswith(".md")]
    return found


def shown(path):
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def cells(line):
    """Cells of one table row: split at pipes outside code spans and not
    escaped; one leading and one trailing border pipe dropped."""
    parts, current, i = [], "", 0
    text = line.strip()
    while i < len(text):
        char = text[i]
        if char == "\\" and i + 1 < len(text):
            current += text[i:i + 2]
            i += 2
            continue
        if char == "`":
            # a code span closes on a run of the same length
            run = len(text[i:]) - len(text[i:].lstrip("`"))
            close = text.find("`" * run, i + run)
            while close != -1 and text[close + run:close + run + 1] == "`":
                close = text.find("`" * run, close + run + 1)
            if close != -1:
                current += text[i:close + run]
                i = close + run
                continue
            current += text[i:i + run]
            i += run
            continue
        if char == "|":
            parts.append(current)
            current = ""
        else:
            current += char
        i += 1
    parts.append(current)
    if text.startswith("|"):
        parts = parts[1:]
    if text.endswith("|") and not text.endswith("\\|") and len(parts) > 1:
        parts = parts[:-1]
    return parts


def is_delimiter(line):
    if "|" not in line:
        return False
    return all(DELIMITER_CELL.match(cell) for cell in cells(line))


def check(lines):
    """Faults of one document as (line number, message); and its table count."""
    faults, tables = [], 0
    fenced = None
    number = 0
    while number < len(lines):
        line = lines[number]
        fence = FENCE.match(line)
        if fence:
            marker = fence.group(1)
            if fenced is None:
                fenced = marker[0]
            elif marker[0] == fenced:
                fenced = None
            number += 1
            continue
        if fenced or number == 0 or not is_delimiter(line):
            number += 1
            continue
        header = lines[number - 1]
        if not header.strip() or "|" not in header:
            faults.append((number + 1, "delimiter row without a header row"))
            number += 1
            continue
        tables += 1
        header_line = number
        want = len(cells(header))
        have = len(cells(line))
        if have != want:
            faults.append((number + 1, f"delimiter row has {have} cells, header row (line {header_line}) {want}"))
        number += 1
        # body rows: up to a blank line or the start of another block
        while number < len(lines) and lines[number].strip() and not BLOCK_START.match(lines[number]):
            count = len(cells(lines[number]))
            if count != want:
                faults.append((number + 1, f"row has {count} cells, header row (line {header_line}) {want}"))
            number += 1
    return faults, tables


def main():
    options = arguments()
    files = [Path(name) for name in options.files] if options.files else repository_files()
    if not files:
        fail("no .md files found")
    total_faults = total_tables = unreadable = 0
    for path in files:
        try:
            lines = Path(path).read_bytes().decode("utf-8").splitlines()
        except (OSError, UnicodeDecodeError) as error:
            print(f"{shown(path)}: cannot read: {error}")
            unreadable += 1
            continue
        faults, tables = check(lines)
        for line, message in faults:
            print(f"{shown(path)}:{line}: {message}")
        total_faults += len(faults)
        total_tables += tables
    summary = f"check_markdown_tables: {len(files)} files, {total_tables} tables, {total_faults} faults"
    if unreadable:
        summary += f", {unreadable} unreadable"
    print(summary)
    return 1 if total_faults or unreadable else 0


if __name__ == "__main__":
    sys.exit(main())
