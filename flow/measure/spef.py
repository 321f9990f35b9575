"""Total capacitance and pins of each net in a SPEF file."""

CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


def plain_name(name):
    """Name without SPEF or DEF escapes, so that files of either kind match."""
    return name.replace("\\", "")


def read_nets(path):
    """Map of net name to (total capacitance in fF, frozenset of its pins), from
    the *D_NET and *CONN sections. Fails on a file that is not SPEF, gives no
    capacitance unit, or holds no net."""
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    pins = []
    total = 0.0

    def mapped(token):
        instance, _, pin = token.partition(":")
        name = names.get(instance, plain_name(instance))
        return f"{name}:{pin}" if pin else name

    def finish():
        if net is not None:
            nets[net] = (total, frozenset(pins))

    try:
        with open(path, encoding="ascii", errors="replace") as spef:
            if not spef.readline().startswith("*SPEF"):
                raise SystemExit(f"measure: {path} is not a SPEF file")
            for line in spef:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    scale = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*D_NET"):
                    finish()
                    fields = line.split()
                    net = mapped(fields[1])
                    total = float(fields[2])
                    pins = []
                    section = None
                elif line.startswith("*CONN"):
                    section = "pins"
                elif line.startswith(("*CAP", "*RES", "*END", "*PORTS")):
                    section = None
                elif section == "names" and line.startswith("*"):
                    index, name = line.split(None, 1)
                    names[index] = plain_name(name.strip())
                elif section == "pins" and line.startswith(("*I ", "*P ")):
                    pins.append(mapped(line.split()[1]))
            finish()
    except OSError as error:
        raise SystemExit(f"measure: cannot read {path}: {error}")
    except (IndexError, KeyError, ValueError) as error:
        raise SystemExit(f"measure: {path} is not well-formed SPEF: {error}")
    if scale is None:
        raise SystemExit(f"measure: {path} gives no *C_UNIT")
    if not nets:
        raise SystemExit(f"measure: {path} holds no *D_NET")
    return {name: (capacitance * scale, pins) for name, (capacitance, pins) in nets.items()}
