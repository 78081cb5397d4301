#!/usr/bin/env python3
"""Pin table of a LEF abstract"""
import sys


def pin_table(path):
    """Return the macro name, its size and the sorted pin shapes of a LEF file."""
    macro = None
    size = None
    shapes = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and macro and size is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}: pin {pin} has a shape before any layer")
                corners = [f"{float(value):.3f}" for value in words[1:5]]
                shapes.append(" ".join([pin, layer] + corners))
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not shapes:
        raise ValueError(f"{path}: no pin shapes")
    return macro, size, sorted(shapes)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/lef_pins.py LEF")
    try:
        macro, size, shapes = pin_table(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"lef_pins: {error}")
    print(f"MACRO {macro} SIZE {size[0]} {size[1]}")
    print("\n".join(shapes))


if __name__ == "__main__":
    main()
