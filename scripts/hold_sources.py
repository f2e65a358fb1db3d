#!/usr/bin/env python3
"""Where a level's hold buffers sit: a report, not a check.

Reads a routed Verilog netlist (such as build/pwc/final/final.v), follows
each chain of hold buffers (instances named hold*) back to the first driver
that is not one, and counts the buffers by that source: a partition's output
pin (by instance and pin), a top input port (by port name), or a cell of the
level itself (by cell type). It also counts the loads after the chains.

    python3 scripts/hold_sources.py build/pwc/final/final.v [TOP]

The netlist must be the flow's flat Verilog: one module per level, cells
connected by named pins, buses of a partition's pins as concatenations.
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PARTITIONS = ("pwc_bank", "pwc_epoch")


def read(path, top):
    text = open(path).read()
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"FAIL no module {top} in {path}")
    body = text[start:text.index("endmodule", start)]
    cells, driver, loads = {}, {}, collections.defaultdict(list)
    for master, name, connections in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", connections):
            for net in nets.strip("{}").split(","):
                if net.strip():
                    pins.append((pin, net.strip()))
        cells[name] = (master, pins)
        for pin, net in pins:
            if pin in OUTPUT_PINS and not master.startswith(PARTITIONS):
                driver[net] = (name, master)
            else:
                loads[net].append((name, pin, master))
    return cells, driver, loads


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    top = sys.argv[2] if len(sys.argv) == 3 else "pwc"
    cells, driver, loads = read(sys.argv[1], top)
    hold = [name for name in cells if name.startswith("hold")]
    if not hold:
        sys.exit(f"FAIL no hold buffers (hold*) in {sys.argv[1]}")

    def pin_net(name, pin):
        nets = [net for p, net in cells[name][1] if p == pin]
        if len(nets) != 1:
            sys.exit(f"FAIL {name} has {len(nets)} nets on pin {pin}")
        return nets[0]

    def source(net):
        while net in driver and driver[net][0].startswith("hold"):
            net = pin_net(driver[net][0], "A")
        if net in driver:
            return "cell " + re.sub(r"_ASAP7_75t_\w+$", "", driver[net][1])
        partitions = [(name, pin) for name, pin, master in loads[net] if master.startswith(PARTITIONS)]
        if partitions:
            return f"partition {partitions[0][0]} pin {partitions[0][1]}"
        return "port " + re.sub(r"\[\d+\]$", "", net.lstrip("\\"))

    sources = collections.Counter(source(pin_net(name, "A")) for name in hold)
    sinks = collections.Counter()
    for name in hold:
        for load, pin, master in loads[pin_net(name, "Y")]:
            if load.startswith("hold"):
                continue
            if master.startswith(PARTITIONS):
                sinks[f"partition {load}"] += 1
            elif "DFF" in master or "SDF" in master:
                sinks[f"register pin {pin}"] += 1
            else:
                sinks["other cell"] += 1
    print(f"{len(hold)} hold buffers in {top} ({sys.argv[1]})")
    print("by the source of their chain:")
    for what, count in sources.most_common():
        print(f"  {count:6d}  {what}")
    print("loads after the chains:")
    for what, count in sinks.most_common():
        print(f"  {count:6d}  {what}")


if __name__ == "__main__":
    main()
