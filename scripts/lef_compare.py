#!/usr/bin/env python3
"""Compare the size and pins of two abstracts of the same block."""
import re
import sys


def read_abstract(path):
    """SIZE, and each pin's direction, use and port shapes, of the one MACRO in a LEF."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    macros = 0
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            where = f"{path}:{number}"
            if in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                elif key not in ("LAYER", "RECT", "POLYGON", "VIA"):
                    sys.exit(f"FAIL: {where}: unparsed line in OBS: {line}")
                continue
            if key == "MACRO":
                macros += 1
            elif key == "SIZE":
                match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if not match:
                    sys.exit(f"FAIL: {where}: unparsed SIZE: {line}")
                size = (float(match[1]), float(match[2]))
            elif key == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    sys.exit(f"FAIL: {where}: pin {pin} twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif pin is not None and key in ("DIRECTION", "USE"):
                pins[pin][key.lower()] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                if layer is None or len(words) != 5:
                    sys.exit(f"FAIL: {where}: unparsed RECT: {line}")
                pins[pin]["shapes"].append((layer, *(round(float(value), 4) for value in words[1:])))
            elif key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
                layer = None
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN",
                         "CLASS", "PORT", "END", "SYMMETRY", "SITE", "ORIGIN", "SHAPE", "ANTENNAGATEAREA",
                         "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                continue
            else:
                sys.exit(f"FAIL: {where}: unparsed line: {line}")
    if macros != 1:
        sys.exit(f"FAIL: {path} holds {macros} macros, not one")
    if size is None or not pins:
        sys.exit(f"FAIL: {path} has no SIZE or no pins")
    for name, data in pins.items():
        if not data["shapes"]:
            sys.exit(f"FAIL: {path}: pin {name} has no shape")
        data["shapes"].sort()
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef CANDIDATE.lef")
    reference, candidate = sys.argv[1:]
    size_a, pins_a = read_abstract(reference)
    size_b, pins_b = read_abstract(candidate)
    problems = []
    if size_a != size_b:
        problems.append(f"size {size_b[0]} x {size_b[1]} differs from {size_a[0]} x {size_a[1]}")
    for name in sorted(set(pins_a) - set(pins_b)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins_b) - set(pins_a)):
        problems.append(f"pin {name} is new")
    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name] != pins_b[name]:
            problems.append(f"pin {name} differs: {pins_b[name]} against {pins_a[name]}")
    for line in problems[:20]:
        print(f"FAIL: {line}")
    if problems:
        sys.exit(f"FAIL: {candidate} differs from {reference} in {len(problems)} items")
    print(f"abstract: {candidate} has the size ({size_b[0]} x {size_b[1]} um) and the {len(pins_b)} pins "
          f"(direction, use, layer and shapes) of {reference}")


if __name__ == "__main__":
    main()
