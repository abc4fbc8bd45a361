#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FOLLOW_CELLS = re.compile(r"sg13g2_(buf|dlygate|inv)|assign$")
CLOCK_CELLS = re.compile(r"sg13g2_(buf|dlygate|inv|slgcp)|assign$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.by_name = {}
        self.drivers = {}
        self.loads = {}


def expression_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net for part in text[1:-1].split(",") for net in expression_nets(part)]
    match = TOKEN.fullmatch(text)
    if not match:
        sys.exit(f"scan chains: cannot read connection '{text}'")
    return [text]


def port_connections(body):
    connections = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return connections
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        connections[pin] = expression_nets(body[open_paren + 1:index]) if body[open_paren + 1:index].strip() else []
        position = index + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = None
        for statement in split_statements(text):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                module = None
            if not statement:
                continue
            if statement.startswith("module"):
                module = Module(statement.split()[1].split("(")[0])
                modules[module.name] = module
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if kind != "wire":
                        module.directions[name] = kind
                        module.widths[name] = (int(msb), int(lsb)) if msb else None
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=")
                name = f"assign {target.strip()}"
                module.instances.append(("assign", name, {"A": [source.strip()], "X": [target.strip()]}))
                module.by_name[name] = module.instances[-1][0], module.instances[-1][2]
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                sys.exit(f"scan chains: cannot read '{statement[:80]}'")
            master, name, body = instance.groups()
            module.instances.append((master, name.strip(), port_connections(body)))
            module.by_name[name.strip()] = (master, module.instances[-1][2])
    return modules


def split_statements(text):
    return re.split(r";|(?<=\bendmodule)\b", text)


def port_bits(module, port):
    width = module.widths[port]
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def connect(modules):
    for module in modules.values():
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, nets in pins.items():
                if child:
                    bits = port_bits(child, pin)
                    output = child.directions[pin] == "output"
                else:
                    bits = [pin] * len(nets)
                    output = pin in OUTPUT_PINS
                for bit, net in zip(bits, nets):
                    if output:
                        module.drivers[net] = (master, name, bit)
                    else:
                        module.loads.setdefault(net, []).append((master, name, bit))


def pins_of(module, name):
    if name in module.by_name:
        return module.by_name[name]
    sys.exit(f"scan chains: no instance {name} in {module.name}")


def net_of(modules, module, instance, pin):
    master, pins = pins_of(module, instance)
    child = modules.get(master)
    bits = port_bits(child, pin.split("[")[0]) if child else [pin]
    return pins[pin.split("[")[0]][bits.index(pin)]


def clock_port(modules, module, net):
    for _ in range(64):
        if module.directions.get(net.split("[")[0]) == "input":
            return net
        driver = module.drivers.get(net)
        if driver is None or not CLOCK_CELLS.match(driver[0]):
            return None
        master, instance, _ = driver
        _, pins = pins_of(module, instance)
        net = pins["CLK" if "CLK" in pins else "A"][0]
    return None


def scan_successors(modules, module, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("test_scan_out[") and module.directions.get("test_scan_out") == "output":
            found.append(("port", net, inversions))
        for master, instance, pin in module.loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance, inversions))
            elif master in modules and pin.startswith("test_scan_in["):
                found.append(("child", (instance, master, pin), inversions))
            elif FOLLOW_CELLS.match(master) and pin == "A":
                _, pins = pins_of(module, instance)
                output = pins.get("X", pins.get("Y"))
                if output is None:
                    # an open output (a spare's input used as an antenna load) reaches no scan input
                    continue
                pending.append((output[0], inversions + master.startswith("sg13g2_inv")))
    return found


def trace(modules, module, port_bit, memo):
    key = (module.name, port_bit)
    if key in memo:
        return memo[key]
    net = port_bit
    flops = 0
    clocks = set()
    inversions = 0
    for _ in range(100000):
        found = scan_successors(modules, module, net)
        if len(found) != 1:
            sys.exit(f"scan chains: {module.name} {port_bit} after {flops} flops reaches {len(found)} scan inputs at {net}")
        kind, target, parity = found[0]
        inversions += parity
        if kind == "port":
            memo[key] = (target, flops, clocks, inversions)
            return memo[key]
        if kind == "flop":
            _, pins = pins_of(module, target)
            clock = clock_port(modules, module, pins["CLK"][0])
            clocks.add(clock or f"unknown ({target})")
            flops += 1
            net = pins["Q"][0]
            continue
        instance, master, pin = target
        child = modules[master]
        child_out, child_flops, child_clocks, child_inversions = trace(modules, child, pin, memo)
        flops += child_flops
        inversions += child_inversions
        for clock in child_clocks:
            outer = None
            if not clock.startswith("unknown"):
                outer = clock_port(modules, module, net_of(modules, module, instance, clock))
            clocks.add(outer or f"unknown ({instance}.{clock})")
        net = net_of(modules, module, instance, child_out)
    sys.exit(f"scan chains: {module.name} {port_bit} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    connect(modules)
    top = modules[arguments.top]
    memo = {}
    lines = []
    # one line a chain: bit, flops, clock port, inversions
    for port_bit in reversed(port_bits(top, "test_scan_in")):
        out, flops, clocks, inversions = trace(modules, top, port_bit, memo)
        bit = int(port_bit[len("test_scan_in["):-1])
        if out != f"test_scan_out[{bit}]":
            sys.exit(f"scan chains: {port_bit} ends on {out}")
        if len(clocks) != 1:
            sys.exit(f"scan chains: chain {bit} has flops on {', '.join(sorted(clocks))}")
        lines.append(f"{bit} {flops} {next(iter(clocks))} {inversions % 2}\n")
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"scan chains: {len(lines)} chains of {arguments.top} written to {arguments.output}")


if __name__ == "__main__":
    main()
