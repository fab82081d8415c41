#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : trace the scan chains of a vma netlist
# -----------------------------------------------------------------------------
"""Usage: scripts/scan_chains.py NETLIST.v MODELS.v... --plusargs FILE [--report FILE]"""

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["apb_pclk"]

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")


# ---------------------------------------------------------------- parsing

def read_directions(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:(?:wire|reg)\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if module and match:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    instances = []
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3))}
        instances.append((match.group(2).strip(), match.group(1), pins))
    return instances, aliases


# ---------------------------------------------------------------- tracing

class Nets:
    def __init__(self, instances, aliases, outputs):
        self.parent = {}
        for left, right in aliases:
            self.union(left, right)
        self.loads = {}
        self.driver = {}
        for name, cell, pins in instances:
            for pin, net in pins.items():
                if not net:
                    continue
                root = self.find(net)
                if pin in outputs.get(cell, set()):
                    self.driver[root] = (name, cell, pin)
                else:
                    self.loads.setdefault(root, []).append((name, cell, pin))
        self.instances = {name: (cell, pins) for name, cell, pins in instances}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        a = self.find(left)
        b = self.find(right)
        if a != b:
            self.parent[a] = b

    def output_net(self, instance):
        cell, pins = self.instances[instance]
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                return pins[pin]
        return None


def next_links(nets, net, scan_out):
    """Scan inputs and chain ends reached from a net through buffers."""
    found = []
    stack = [(nets.find(net), 0)]
    seen = set()
    while stack:
        node, inverted = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if node == scan_out:
            found.append(("end", None, inverted))
        for name, cell, pin in nets.loads.get(node, []):
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((nets.find(nets.output_net(name)), inverted))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((nets.find(nets.output_net(name)), inverted ^ 1))
    return found


def clock_root(nets, net):
    node = nets.find(net)
    for _ in range(100):
        driver = nets.driver.get(node)
        if driver is None:
            return node
        name, cell, pin = driver
        cell_pins = nets.instances[name][1]
        if BUFFER.match(cell) or INVERTER.match(cell):
            node = nets.find(cell_pins["A"])
        elif CLOCK_GATE.match(cell):
            node = nets.find(cell_pins["CLK"])
        else:
            return f"{name} ({cell})"
    return node


def trace(nets, index, flops):
    start = nets.find(f"scan_in[{index}]")
    end = nets.find(f"scan_out[{index}]")
    chain = []
    parity = 0
    node = start
    while True:
        links = next_links(nets, node, end)
        if not links:
            where = "scan_in" if not chain else chain[-1]
            return chain, parity, f"no scan flop or scan_out[{index}] after {where}"
        if len(links) > 1:
            return chain, parity, f"{len(links)} scan paths leave {chain[-1] if chain else 'scan_in'}"
        kind, name, inverted = links[0]
        parity ^= inverted
        if kind == "end":
            return chain, parity, None
        if name in flops:
            return chain, parity, f"{name} is reached twice"
        flops.add(name)
        chain.append(name)
        node = nets.instances[name][1]["Q"]


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    outputs = read_directions(args.models)
    instances, aliases = read_netlist(args.netlist)
    nets = Nets(instances, aliases, outputs)
    scan_flops = [name for name, cell, _ in instances if SCAN_FLOP.match(cell)]

    reported = {}
    if args.report:
        for line in open(args.report):
            fields = line.split()
            if len(fields) == 3:
                reported.setdefault(int(fields[0]), []).append((fields[1], fields[2]))

    failures = 0
    on_chains = set()
    plusargs = []
    print(f"{'chain':<6} {'length':>7} {'inverted':>9} {'clock':<10} last flop")
    for index in range(CHAINS):
        chain, parity, error = trace(nets, index, on_chains)
        clocks = sorted({clock_root(nets, nets.instances[name][1]["CLK"]) for name in chain})
        clock = clocks[0] if len(clocks) == 1 else ("-" if not clocks else "mixed")
        last = chain[-1] if chain else "-"
        print(f"{index:<6} {len(chain):>7} {parity:>9} {clock:<10} {last}")
        if error:
            print(f"FAIL  chain {index}: {error}")
            failures += 1
            plusargs.append(f"+length{index}=0")
            continue
        if not chain:
            print(f"FAIL  chain {index} holds no flip-flop")
            failures += 1
        if clock != CHAIN_CLOCKS[index]:
            print(f"FAIL  chain {index} is clocked by {', '.join(clocks)}, not {CHAIN_CLOCKS[index]}")
            failures += 1
        if re.search(r"\.meta\b|\.meta\$|\.meta_", last):
            print(f"FAIL  chain {index} ends on the first synchronizer stage {last}")
            failures += 1
        plusargs += [f"+length{index}={len(chain)}", f"+parity{index}={parity}"]

        # The flow's chain report must list the same flops in the same order.
        if args.report:
            names = [name.lstrip("\\") for name in chain]
            # The flow writes names as OpenROAD prints them, with bus brackets escaped.
            listed = [re.sub(r"\\([\[\]])", r"\1", name) for _, name in reported.get(index, [])]
            if names != listed:
                differ = next((i for i, pair in enumerate(zip(names, listed)) if pair[0] != pair[1]),
                              min(len(names), len(listed)))
                print(f"FAIL  chain {index} differs from the chain report at flop {differ} "
                      f"({len(names)} traced, {len(listed)} listed)")
                failures += 1
            elif any(clock_name != clock for clock_name, _ in reported[index]):
                print(f"FAIL  chain {index} is listed on another clock than {clock}")
                failures += 1

    missing = len(scan_flops) - len(on_chains)
    print(f"scan flip-flops {len(scan_flops)}, on chains {len(on_chains)}")
    if not scan_flops:
        print("FAIL  the netlist holds no scan flip-flop")
        failures += 1
    elif missing:
        print(f"FAIL  {missing} scan flip-flops are on no chain")
        failures += 1

    # An untraced chain is shifted for as many cycles as there are scan flops.
    plusargs.append(f"+window={len(scan_flops)}")
    with open(args.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
