#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")
MAX_PASS_DEPTH = 64                  # hold repair strings buffers along shift paths


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port bit -> direction
        self.instances = {}  # name -> (master, {pin bit: net})
        self.loads = {}      # net -> [(instance, pin)]
        self.chains = None


def bit_name(name):
    return name[1:] if name.startswith("\\") else name


def expand(tokens, widths):
    """Nets of a connection, most significant bit first."""
    nets = []
    for token in tokens:
        if token in ("{", "}", ","):
            continue
        if re.match(r"\d+'", token):
            nets.append(None)
        elif token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            nets.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(bit_name(token))
    return nets


def parse(path, modules):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for body in re.finditer(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
        statements = body.group(1).split(";")
        module = Module(statements[0].split()[0].split("(")[0])
        widths = {}
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                rest = tokens[1:]
                if rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    for name in rest[5:]:
                        if name == ",":
                            continue
                        widths[bit_name(name)] = (high, low)
                        if head != "wire":
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                module.ports[f"{bit_name(name)}[{bit}]"] = head
                elif head != "wire":
                    for name in rest:
                        if name != ",":
                            module.ports[bit_name(name)] = head
                continue
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not traced: {statement.strip()[:80]}")
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            master, name = head, bit_name(tokens[1])
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", statement):
                pin, nets = connection.group(1), expand(TOKEN.findall(connection.group(2)), widths)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            module.instances[name] = (master, pins)
            for pin, net in pins.items():
                if net is not None:
                    module.loads.setdefault(net, []).append((name, pin))
        modules[module.name] = module


def scan_steps(module, modules, net):
    """Scan targets that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    frontier = [(net, 0)]
    for _ in range(MAX_PASS_DEPTH):
        further = []
        for current, inverted in frontier:
            if module.ports.get(current) == "output" and current.startswith("scan_out"):
                found.append(("port", current, inverted))
            for instance, pin in module.loads.get(current, []):
                master, pins = module.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif master in modules and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inverted))
                elif PASS_CELL.match(master) and pin == "A":
                    further.append((pins["Y"], inverted ^ master.startswith(("INV", "CKINV"))))
        frontier = further
        if not frontier:
            break
    return found


def trace(module, modules):
    """(scan input, scan output, length, inversions) of each chain, in the order of the scan inputs."""
    if module.chains is not None:
        return module.chains
    block_chains = {}
    for name, (master, _) in module.instances.items():
        if master in modules and master not in block_chains:
            block_chains[master] = {chain[0]: chain for chain in trace(modules[master], modules)}
    inputs = sorted((port for port, direction in module.ports.items()
                     if direction == "input" and port.startswith("scan_in")),
                    key=lambda port: int(re.search(r"(\d+)\]$", port).group(1)) if "[" in port else 0)
    chains = []
    visited = set()
    for port in inputs:
        net, length, inverted = port, 0, 0
        while True:
            steps = scan_steps(module, modules, net)
            if len(steps) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
                raise SystemExit(f"{module.name} {port}: after {length} flops, {net} reaches {where}")
            kind, name, flips = steps[0]
            inverted ^= flips
            if kind == "port":
                break
            if kind == "flop":
                if name in visited:
                    raise SystemExit(f"{module.name} {port}: {name} is reached twice")
                visited.add(name)
                length += 1
                inverted ^= 1
                net = module.instances[name][1]["QN"]
            else:
                instance, pin = name
                master, pins = module.instances[instance]
                _, out_pin, block_length, block_inverted = block_chains[master][pin]
                length += block_length
                inverted ^= block_inverted
                net = pins[out_pin]
        chains.append((port, name, length, inverted))
    module.chains = chains
    return chains


def scan_flops(module, modules):
    count = 0
    for master, _ in module.instances.values():
        if SCAN_FLOP.match(master):
            count += 1
        elif master in modules:
            count += scan_flops(modules[master], modules)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", required=True, help="chain lengths from the flow's reports, in port order")
    parser.add_argument("--table", required=True, help="length and inversion of each chain, for the bench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        parse(path, modules)
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in {' '.join(args.netlists)}")
    chains = trace(modules[args.top], modules)
    expected = [int(length) for length in args.expect.split()]

    failed = 0
    with open(args.table, "w") as table:
        for index, (port, out, length, inverted) in enumerate(chains):
            planned = expected[index] if index < len(expected) else None
            status = "ok" if length == planned else "MISMATCH"
            failed += status != "ok"
            print(f"chain {port:13s} -> {out:14s} {length:5d} flops {'inverting' if inverted else 'upright':9s}"
                  f" report {planned} {status}")
            table.write(f"{length:x} {inverted:x}\n")
    if len(chains) != len(expected):
        print(f"{len(chains)} chains traced, {len(expected)} in the reports")
        failed += 1
    total = scan_flops(modules[args.top], modules)
    on_chains = sum(chain[2] for chain in chains)
    print(f"{on_chains} of {total} scan flops on the chains")
    if on_chains != total:
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
