#!/usr/bin/env python3
# Scan chains of a bank netlist

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[;,)]", re.M)
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.instances = {}
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                yield "name", escaped, match.start()
            elif word is not None:
                yield "name", word, match.start()
            elif number is not None:
                yield "number", number, match.start()
            else:
                yield "mark", mark, match.start()

    def parse(self):
        statement = []
        for kind, value, offset in self.tokens():
            statement.append((kind, value, offset))
            if kind == "mark" and value == ";":
                self.statement(statement, offset)
                statement = []

    @staticmethod
    def bits(tokens):
        # Expand a connection into bit names, most significant first
        nets = []
        k = 0
        while k < len(tokens):
            kind, value = tokens[k][:2]
            if kind == "name":
                if k + 3 < len(tokens) and tokens[k + 1][1] == "[" and tokens[k + 3][1] == "]":
                    nets.append(f"{value}[{tokens[k + 2][1]}]")
                    k += 4
                    continue
                nets.append(value)
            elif kind == "number":
                nets.append("'" + value)
            k += 1
        return nets

    def declare(self, tokens, ports):
        width = None
        k = 1
        if tokens[1][1] == "[":
            width = (int(tokens[2][1]), int(tokens[4][1]))
            k = 6
        for kind, value, _ in tokens[k:]:
            if kind == "name":
                if width is None:
                    ports.add(value)
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{value}[{bit}]")

    def statement(self, tokens, end):
        head = tokens[0][1]
        if head in ("module", "endmodule", "wire"):
            if head == "endmodule" and len(tokens) > 1:
                self.statement(tokens[1:], end)
            return
        if head == "input":
            self.declare(tokens, self.inputs)
            return
        if head == "output":
            self.declare(tokens, self.outputs)
            return
        if head == "assign":
            equal = next(k for k, token in enumerate(tokens) if token[1] == "=")
            left = self.bits(tokens[1:equal])
            right = self.bits(tokens[equal + 1:-1])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return

        # Instance: cell, name, then .PIN(connection) pairs
        cell, name = tokens[0][1], tokens[1][1]
        pins = {}
        k = 3
        while k < len(tokens):
            if tokens[k][1] == ".":
                pin = tokens[k + 1][1]
                depth = 0
                start = k + 2
                j = start
                while True:
                    if tokens[j][1] == "(":
                        depth += 1
                    elif tokens[j][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                pins[pin] = self.bits(tokens[start + 1:j])
                k = j + 1
            else:
                k += 1
        self.instances[name] = Instance(cell, name, pins, (tokens[0][2], end + 1))


def read_directions(files):
    outputs = {}
    for path in files:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, module) in enumerate(starts):
            stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:stop]
            outputs[module] = {name for direction, name in PORT.findall(body) if direction == "output"}
    return outputs


class Chains:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        self.problems = []
        for inst in netlist.instances.values():
            for pin, nets in inst.pins.items():
                if pin in outputs.get(inst.cell, ()):
                    for net in nets:
                        self.drivers[net] = (inst, pin)
        self.flops = sorted(name for name, inst in netlist.instances.items() if SCAN_FLOP.match(inst.cell))
        self.buffers = 0

    def source(self, net):
        # Follow a net back through buffers and inverters to a flop or a port
        inversions = 0
        for _ in range(10000):
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net in self.netlist.inputs:
                return "port", net, inversions
            if net not in self.drivers:
                return "undriven", net, inversions
            inst, pin = self.drivers[net]
            if SCAN_FLOP.match(inst.cell) and pin == "QN":
                return "flop", inst.name, inversions + 1
            if BUFFER.match(inst.cell) or INVERTER.match(inst.cell):
                if INVERTER.match(inst.cell):
                    inversions += 1
                self.buffers += 1
                net = inst.pins["A"][0]
                continue
            return "cell", f"{inst.cell} {inst.name}", inversions
        return "loop", net, inversions

    def trace(self, chain):
        # Walk chain k from its scan output back to its scan input
        members = []
        seen = set()
        kind, name, parity = self.source(f"scan_out[{chain}]")
        while kind == "flop":
            if name in seen:
                self.problems.append(f"chain {chain} closes a loop at {name}")
                break
            seen.add(name)
            members.append(name)
            kind, name, inversions = self.source(self.netlist.instances[name].pins["SI"][0])
            parity += inversions
        if kind != "flop" and name != f"scan_in[{chain}]":
            self.problems.append(f"chain {chain} starts at {kind} {name}, not at scan_in[{chain}]")
        members.reverse()
        return members, parity % 2

    def link_parity(self, members, chain):
        # Inversions of each link of a given order, read from the netlist
        parity = self.source(f"scan_out[{chain}]")[2]
        for name in members:
            parity += self.source(self.netlist.instances[name].pins["SI"][0])[2]
        return parity % 2


def read_order(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            chain, name = line.split(" ", 1)
            order.setdefault(int(chain), []).append(name.replace("\\", ""))
    return order


def swap_links(netlist, chains, target):
    # Exchange the scan inputs of the middle flops of chains 0 and 1
    first = chains[0][len(chains[0]) // 2]
    second = chains[1][len(chains[1]) // 2]
    text = netlist.text
    pattern = re.compile(r"\.SI\(([^)]*)\)")
    written = {name: pattern.search(text, *netlist.instances[name].span).group(1) for name in (first, second)}
    edits = []
    for name, other in ((first, second), (second, first)):
        start, end = netlist.instances[name].span
        body = pattern.sub(lambda match: f".SI({written[other]})", text[start:end], count=1)
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    Path(target).write_text(text)
    print(f"scan_chains: swapped the scan inputs of {first} (chain 0) and {second} (chain 1) into {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--order")
    parser.add_argument("--plusargs")
    parser.add_argument("--stubs")
    parser.add_argument("--swap")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    outputs = read_directions(args.models)

    # Write models for clock gates and for cells without pins
    if args.stubs:
        stubs = []
        missing = []
        for cell in sorted({inst.cell for inst in netlist.instances.values()}):
            if cell in outputs:
                continue
            if CLOCK_GATE.match(cell):
                stubs.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
                outputs[cell] = {"GCLK"}
            elif all(not inst.pins for inst in netlist.instances.values() if inst.cell == cell):
                stubs.append(f"module {cell} ();\nendmodule\n")
                outputs[cell] = set()
            else:
                missing.append(cell)
        Path(args.stubs).write_text("\n".join(stubs))
        if missing:
            print("scan_chains: no model for " + " ".join(missing))
            return 1

    scan_inputs = sorted(port for port in netlist.inputs if port.startswith("scan_in["))
    count = len(scan_inputs)
    chains = Chains(netlist, outputs)
    traced = {}
    buffers = {}
    for chain in range(count):
        chains.buffers = 0
        traced[chain] = chains.trace(chain)
        buffers[chain] = chains.buffers
    print(f"scan_chains: {len(netlist.instances)} instances, {len(chains.flops)} scan flops, {count} chains")

    if args.swap:
        swap_links(netlist, {chain: members for chain, (members, _) in traced.items()}, args.swap)
        return 0

    # Every scan flop on exactly one chain
    on_chains = [name for members, _ in traced.values() for name in members]
    if len(on_chains) != len(set(on_chains)):
        chains.problems.append("a flop lies on more than one chain")
    left_out = set(chains.flops) - set(on_chains)
    if left_out:
        chains.problems.append(f"{len(left_out)} scan flops lie on no chain, such as {sorted(left_out)[0]}")

    # Compare with the stitch order
    expected = {chain: members for chain, (members, _) in traced.items()}
    if args.order:
        order = read_order(args.order)
        if sorted(order) != list(range(count)):
            chains.problems.append(f"the order file has chains {sorted(order)}")
        for chain in range(count):
            intended = order.get(chain, [])
            members = traced[chain][0]
            if members != intended:
                position = next((k for k, (a, b) in enumerate(zip(members, intended)) if a != b),
                                min(len(members), len(intended)))
                chains.problems.append(f"chain {chain} has {len(members)} flops against {len(intended)} in the order file, "
                                       f"first difference at position {position}")
            expected[chain] = intended

    # Print the chains and the flush's expectations
    plusargs = []
    for chain in range(count):
        members, parity = traced[chain]
        wanted = expected[chain]
        wanted_parity = chains.link_parity(wanted, chain)
        sense = "inverting" if wanted_parity else "not inverting"
        print(f"scan_chains: chain {chain} traced {len(members)} flops and {buffers[chain]} buffers or inverters, "
              f"expected {len(wanted)} flops, {sense}")
        plusargs += [f"+length{chain}={len(wanted)}", f"+invert{chain}={wanted_parity}"]
    for problem in chains.problems:
        print(f"scan_chains: ERROR {problem}")
    if args.plusargs:
        Path(args.plusargs).write_text("\n".join(plusargs) + "\n")
    return 1 if chains.problems else 0


if __name__ == "__main__":
    sys.exit(main())
