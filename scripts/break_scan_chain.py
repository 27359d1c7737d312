#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py
# Copy a chip netlist with one scan chain broken
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        instances[name] = (cell, pins, match.start(3), match.end(3))
    return instances


def trace_chain(instances, chain):
    scd_loads = {}
    buffers = {}
    for name, (cell, pins, _, _) in instances.items():
        if cell.startswith("sg13g2_sdfrbp") and "SCD" in pins:
            scd_loads.setdefault(pins["SCD"], []).append(name)
        elif cell.startswith("sg13g2_buf") and "A" in pins and "X" in pins:
            buffers.setdefault(pins["A"], []).append(pins["X"])

    # nets reached from one net through any buffers
    def reached(net):
        nets = [net]
        for index in range(16):
            grown = [x for n in nets for x in buffers.get(n, []) if x not in nets]
            if not grown:
                break
            nets += grown
        return nets

    pad = instances.get(f"u_pad_scan_in_{chain}")
    if pad is None or "p2c" not in pad[1]:
        sys.exit(f"break_scan_chain.py: no scan input pad for chain {chain}")
    flops = []
    net = pad[1]["p2c"]
    while True:
        loads = [flop for n in reached(net) for flop in scd_loads.get(n, [])]
        if len(loads) != 1 or loads[0] in flops:
            break
        flops.append(loads[0])
        net = instances[loads[0]][1].get("Q")
        if net is None:
            break
    return flops


def replace_pin(text, instances, name, pin, net):
    _, _, start, end = instances[name]
    body = text[start:end]
    # an escaped name ends at white space, so it keeps one before the bracket
    spelled = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\.%s\(\s*(\\\S+|[^()\s]+)\s*\)" % pin, lambda match: f".{pin}({spelled})", body)
    if count != 1:
        sys.exit(f"break_scan_chain.py: {name} has no single {pin} pin")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--mode", choices=("tie", "swap"), default="tie")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)
    flops = trace_chain(instances, args.chain)
    if len(flops) < 40:
        sys.exit(f"break_scan_chain.py: chain {args.chain} traced to only {len(flops)} flops")
    victim = flops[len(flops) // 2]
    print(f"chain {args.chain}: {len(flops)} flops traced in {args.netlist}")

    # ---------------------------------------------------------------- edit, later instance first
    if args.mode == "tie":
        text = replace_pin(text, instances, victim, "SCD", "1'b0")
        print(f"chain {args.chain}: SCD of {victim} (position {len(flops) // 2 + 1}) tied low")
    else:
        other = flops[len(flops) // 2 + 10]
        first, second = sorted((victim, other), key=lambda name: instances[name][2], reverse=True)
        nets = {victim: instances[other][1]["SCD"], other: instances[victim][1]["SCD"]}
        text = replace_pin(text, instances, first, "SCD", nets[first])
        text = replace_pin(text, instances, second, "SCD", nets[second])
        print(f"chain {args.chain}: SCD of {victim} and {other} swapped (positions "
              f"{len(flops) // 2 + 1} and {len(flops) // 2 + 11})")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
