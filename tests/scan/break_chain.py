#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan connection cut, swapped or held off shift."""

import argparse
import pathlib
import sys

import scan_chains


def middle_flop(netlist, index, taken):
    flops, _, fault = scan_chains.trace_chain(netlist, index, taken)
    if fault is not None or len(flops) < 3:
        raise scan_chains.NetlistError(f"chain {index} of the source netlist is not whole: {fault}")
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--mode", required=True, choices=("cut", "swap", "enable"))
    parser.add_argument("--chains", type=int, nargs="+", default=[3, 7],
                        help="the chain to cut or hold, or the two chains whose middle flops swap scan inputs")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        netlist = scan_chains.Netlist(arguments.netlist, scan_chains.model_outputs(arguments.models))
        taken = {}
        flops = [middle_flop(netlist, index, taken) for index in arguments.chains]
    except scan_chains.NetlistError as error:
        print(f"break_chain: {error}")
        return 1

    # Edits go from the end of the text, so earlier spans stay valid.
    text = netlist.text
    spans = [netlist.spans[flop]["SI"] for flop in flops]
    if arguments.mode == "cut":
        edits = [(spans[0], "")]
        print(f"break_chain: SI of {flops[0]} (chain {arguments.chains[0]}) left open")
    elif arguments.mode == "enable":
        # The trace still passes: only the simulation sees this flop take D.
        edits = [(netlist.spans[flops[0]]["SE"], "1'b0")]
        print(f"break_chain: SE of {flops[0]} (chain {arguments.chains[0]}) tied low")
    else:
        first, second = spans[0], spans[1]
        edits = [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])]
        print(f"break_chain: SI of {flops[0]} (chain {arguments.chains[0]}) and "
              f"{flops[1]} (chain {arguments.chains[1]}) swapped")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
