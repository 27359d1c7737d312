#!/usr/bin/env python3
# ============================================================================
# netlist_faults.py
# Copies of a chip netlist with one fault put in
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
        elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) and "A" in pins and "X" in pins:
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
        sys.exit(f"netlist_faults.py: no scan input pad for chain {chain}")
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
        sys.exit(f"netlist_faults.py: {name} has no single {pin} pin")
    return text[:start] + body + text[end:]


def break_chain(text, instances, args):
    flops = trace_chain(instances, args.chain)
    if len(flops) < 40:
        sys.exit(f"netlist_faults.py: chain {args.chain} traced to only {len(flops)} flops")
    middle = len(flops) // 2
    victim = flops[middle]
    print(f"chain {args.chain}: {len(flops)} flops traced in {args.netlist}")

    if args.mode == "tie":
        print(f"chain {args.chain}: SCD of {victim} (position {middle + 1}) tied low")
        return replace_pin(text, instances, victim, "SCD", "1'b0")

    # the later instance is edited first, so the earlier one's offsets stay valid
    other = flops[middle + 10]
    nets = {victim: instances[other][1]["SCD"], other: instances[victim][1]["SCD"]}
    for name in sorted(nets, key=lambda name: instances[name][2], reverse=True):
        text = replace_pin(text, instances, name, "SCD", nets[name])
    print(f"chain {args.chain}: SCD of {victim} and {other} swapped "
          f"(positions {middle + 1} and {middle + 11})")
    return text


def cut_reset(text, instances, args):
    # a flop is named after its register, with the mapper's cell suffix
    matches = [name for name in instances
               if re.sub(r"\$_\w+_$", "", name.lstrip("\\")) == args.flop and "RESET_B" in instances[name][1]]
    if len(matches) != 1:
        sys.exit(f"netlist_faults.py: {len(matches)} flops with a reset named {args.flop}")
    name = matches[0]
    print(f"reset of {name} cut (RESET_B tied high, was {instances[name][1]['RESET_B']})")
    return replace_pin(text, instances, name, "RESET_B", "1'b1")


def main():
    parser = argparse.ArgumentParser()
    faults = parser.add_subparsers(dest="fault", required=True)
    scan = faults.add_parser("scan", help="break one scan chain")
    scan.add_argument("netlist")
    scan.add_argument("output")
    scan.add_argument("--chain", type=int, default=2)
    scan.add_argument("--mode", choices=("tie", "swap"), default="tie")
    reset = faults.add_parser("reset", help="cut the reset of one flop")
    reset.add_argument("netlist")
    reset.add_argument("output")
    reset.add_argument("--flop", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)
    if args.fault == "scan":
        text = break_chain(text, instances, args)
    else:
        text = cut_reset(text, instances, args)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
