"""Figures of a measurement, written as NAME.txt and NAME.json into the grade's measure folder (build/measure for the base)."""

import json
import math
import os
import sys


def percentile(values, share):
    """Linear interpolation between closest ranks, share in 0..1."""
    ordered = sorted(values)
    if not ordered:
        raise SystemExit("measure: no values to take a percentile of")
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


class Figures:
    """A list of figures, each with its name, value, unit, target, verdict and source."""

    def __init__(self, measurement):
        self.measurement = measurement
        self.rows = []
        self.details = {}
        self.notes = []

    def add(self, name, value, unit, source, at_most=None, digits=1):
        if at_most is None:
            target = "none"
            verdict = "info"
        else:
            target = f"<= {at_most:g}"
            verdict = "pass" if value <= at_most else "fail"
        self.rows.append({"name": name, "value": round(value, digits), "unit": unit,
                          "target": target, "verdict": verdict, "source": source})

    def missing(self, name, unit, source, at_most, reason):
        """A figure that could not be measured: it fails, with its reason."""
        self.rows.append({"name": name, "value": None, "unit": unit, "target": f"<= {at_most:g}",
                          "verdict": "fail", "source": source, "reason": reason})

    def write(self, folder):
        """Writes both files and returns the exit status: 1 if a figure failed."""
        os.makedirs(folder, exist_ok=True)
        lines = [f"# {self.measurement}: name, value, unit, target, verdict, source"]
        for row in self.rows:
            value = "none" if row["value"] is None else f"{row['value']:g}"
            lines.append("\t".join([row["name"], value, row["unit"], row["target"], row["verdict"], row["source"]]))
            if "reason" in row:
                lines[-1] += f"\t{row['reason']}"
        for note in self.notes:
            lines.append(f"# note: {note}")
        text = "\n".join(lines) + "\n"
        with open(os.path.join(folder, f"{self.measurement}.txt"), "w") as out:
            out.write(text)
        with open(os.path.join(folder, f"{self.measurement}.json"), "w") as out:
            json.dump({"measurement": self.measurement, "figures": self.rows, "notes": self.notes,
                       "details": self.details}, out, indent=1)
        sys.stdout.write(text)
        failed = [row["name"] for row in self.rows if row["verdict"] == "fail"]
        if failed:
            print(f"measure: {self.measurement}: {len(failed)} figures fail: {', '.join(failed)}")
            return 1
        return 0
