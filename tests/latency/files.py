#!/usr/bin/env python3
"""Print the locked bench's Verilator sources for one design description.

RTL: the design's files, then the bench's packages, the macro models of
tb/models (which write to tb_geometry_pkg) and the rest of the bench's files,
the order of the bench's README. With --netlist the design's RTL gives way to
the kit's cell models and the routed netlist.
"""
import argparse
import glob
import json
import os

MACRO_MODELS = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeregfile_128x64.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the sources (build/eco1/design.json for the grade)")
    parser.add_argument("--netlist", help="gate-level netlist that stands for the design's RTL")
    parser.add_argument("--cells", help="folder of the kit's cell models (platform verilog/stdcell)")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    if args.netlist:
        cells = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
        cells.append(os.path.join(args.cells, "empty.v"))
        sources = cells + [args.netlist]
    else:
        sources = list(design["files"])
    bench = list(design["bench"]["files"])
    packages = [name for name in bench if name.endswith("_pkg.sv")]
    sources += packages + MACRO_MODELS + [name for name in bench if name not in packages]
    print(" ".join(sources))


if __name__ == "__main__":
    main()
