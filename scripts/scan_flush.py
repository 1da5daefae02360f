#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced by connection and judged against a flush simulation.

  scan_flush.py fill NETLIST           cycles that fill the longest chain, with a margin
  scan_flush.py judge NETLIST SIMLOG   PASS or FAIL for the chains and the flush
"""
import re
import sys

CHAINS = 16
BALANCE = 0.02
FILL_MARGIN = 16

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
SIMULATED = re.compile(r"^CHAIN (\d+) length (-?\d+) (intact|broken.*)$")


def net_name(text):
    return text.strip().lstrip("\\")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv", cell) is not None


def is_lockup(cell):
    return re.match(r"sg13g2_dl[hl]", cell) is not None


def read_netlist(path):
    """Maps each net to the (cell, instance, pin) inputs it feeds, and each instance to its pins."""
    text = open(path).read()
    loads = {}
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        instances[net_name(name)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, net_name(name), pin))
    aliases = {}
    for port, net in ASSIGN.findall(text):
        aliases.setdefault(net_name(net), []).append(net_name(port))
    return instances, loads, aliases


def trace(path):
    instances, loads, aliases = read_netlist(path)

    # Scan inputs and ports that a net reaches through buffers and inverters, with the
    # number of inversions on the way
    def reached(net):
        elements = []
        ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in aliases.get(current, []) + ([current] if current.startswith("scan_out[") else []):
                ports.append((port, inversions))
            for cell, name, pin in loads.get(current, []):
                pins = instances[name][1]
                if is_scan_flop(cell) and pin == "SCD":
                    elements.append((cell, name, inversions))
                elif is_lockup(cell) and pin == "D":
                    elements.append((cell, name, inversions))
                elif is_buffer(cell) and pin == "A" and "X" in pins:
                    pending.append((pins["X"], inversions))
                elif is_inverter(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return elements, ports

    chains = []
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = 0
        latches = 0
        inverted = 0
        while True:
            elements, ports = reached(net)
            if len(elements) > 1:
                problems.append(f"chain {chain}: net {net} feeds {len(elements)} scan inputs")
                break
            if not elements:
                ends = [inversions for port, inversions in ports if port == f"scan_out[{chain}]"]
                if not ends:
                    problems.append(f"chain {chain}: ends at net {net}, which does not reach scan_out[{chain}]")
                elif ends[0] % 2:
                    inverted += 1
                break
            cell, name, inversions = elements[0]
            if inversions % 2:
                inverted += 1
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is reached twice")
                break
            on_chain.add(name)
            if is_scan_flop(cell):
                flops += 1
            else:
                latches += 1
            net = instances[name][1].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {name} has no Q")
                break
        if inverted:
            problems.append(f"chain {chain}: {inverted} inverting links")
        chains.append((flops, latches))

    total = sum(1 for cell, _ in instances.values() if is_scan_flop(cell))
    left = total - sum(flops for flops, _ in chains)
    if left:
        problems.append(f"{left} of {total} scan flops are on no chain")
    return chains, total, problems


def fill(netlist):
    chains, _, _ = trace(netlist)
    print(max(flops for flops, _ in chains) + FILL_MARGIN)


def judge(netlist, simlog):
    chains, total, problems = trace(netlist)
    simulated = {}
    for line in open(simlog):
        match = SIMULATED.match(line.strip())
        if match:
            simulated[int(match.group(1))] = (int(match.group(2)), match.group(3))

    for chain, (flops, latches) in enumerate(chains):
        extra = f" and {latches} lockup latch" if latches else ""
        if chain not in simulated:
            problems.append(f"chain {chain}: no result in {simlog}")
            continue
        length, state = simulated[chain]
        print(f"chain {chain:2d}: {flops} flops{extra}, shifted length {length}, {state}")
        if state != "intact":
            problems.append(f"chain {chain}: pattern {state}")
        elif length != flops:
            problems.append(f"chain {chain}: shifted length {length} against {flops} flops on the chain")

    lengths = [flops for flops, _ in chains]
    shortest = min(lengths)
    longest = max(lengths)
    spread = (longest - shortest) / longest if longest else 1.0
    if spread > BALANCE:
        problems.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.2f}%, over {100 * BALANCE:.0f}%")

    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL scan-flush: {len(problems)} problems")
        return 1
    print(f"PASS scan-flush: {CHAINS} chains of {shortest} to {longest} flops ({100 * spread:.2f}% apart), "
          f"all {total} scan flops stitched, pattern intact at every scan_out")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "fill":
        fill(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "judge":
        sys.exit(judge(sys.argv[2], sys.argv[3]))
    else:
        print(__doc__.strip())
        sys.exit(2)
