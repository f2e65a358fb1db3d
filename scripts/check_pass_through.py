#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A top port wired straight to a partition pin has no wire of its own: its pin
# shape must overlap the partition pin's shape on the same layer.


def def_sections(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    return units, pins, components, nets


def port_shapes(pins, units):
    shapes = {}
    for entry in pins.split("\n    - ")[1:]:
        name = entry.split()[0]
        found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                          r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not found:
            raise ValueError(f"port {name}: shape not understood")
        layer, x0, y0, x1, y1, x, y, orient = found.groups()
        if orient != "N":
            raise ValueError(f"port {name}: orientation {orient} not handled")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        shapes[name] = (layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
    return shapes


def placements(components):
    places = {}
    for found in re.finditer(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        instance, master, x, y, orient = found.groups()
        places[instance] = (master, int(x), int(y), orient)
    return places


def lef_pins(path):
    text = Path(path).read_text()
    pins = {}
    for found in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = found.groups()
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if layer and rect:
            pins[name] = (layer.group(1), tuple(float(value) for value in rect.groups()))
    return pins


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("abstracts", nargs="+", help="MASTER=LEF for each partition")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.def_file).read_text()
        units, pins, components, nets = def_sections(text)
        ports = port_shapes(pins, units)
        places = placements(components)
        abstracts = {}
        for item in arguments.abstracts:
            master, path = item.split("=", 1)
            abstracts[master] = lef_pins(path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL pass-through: input not read: {error}")
        return 1

    checked = 0
    faults = []
    for entry in nets.split("\n    - ")[1:]:
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split(";")[0])
        if len(connections) != 2 or [c[0] for c in connections].count("PIN") != 1:
            continue
        port = next(pin for owner, pin in connections if owner == "PIN")
        instance, pin = next((owner, pin) for owner, pin in connections if owner != "PIN")
        master = places.get(instance, (None,))[0]
        if master not in abstracts:
            continue
        checked += 1
        _, x, y, orient = places[instance]
        if orient != "N" or pin not in abstracts[master] or port not in ports:
            faults.append(f"{port}: {instance}/{pin} not found or not upright")
            continue
        layer, rect = abstracts[master][pin]
        shape = (x / units + rect[0], y / units + rect[1], x / units + rect[2], y / units + rect[3])
        port_layer, port_rect = ports[port]
        if port_layer != layer or not overlap(shape, port_rect):
            faults.append(f"{port} ({port_layer}) does not meet {instance}/{pin} ({layer})")
    if checked == 0:
        print("FAIL pass-through: no port is wired straight to a partition pin")
        return 1
    detail = f"{checked} ports wired straight to a partition pin, {len(faults)} whose shapes do not meet"
    print(f"{'FAIL' if faults else 'PASS'} pass-through: {detail} {' '.join(faults[:5])}".rstrip())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
