#!/usr/bin/env python3
"""Placed cells of a layout by class, from its DEF, its netlist and the LEFs of its cells.

Usage: cell_classes.py --def FINAL.def --netlist FINAL.v --lef A.lef [--lef B.lef ...] [--ports PORT ...]

A placed cell is every component of the DEF but fill cells; partitions and memories are listed apart and not
counted, as the sign-off command's placed_cells does not count them. Classes:
  spare             spare cells (spare_*), and the tie cells that serve only them
  register          flip-flops, latches and clock gates
  clock tree        buffers and inverters of the clock nets (clkbuf*, clkload*, clock_delay*)
  hold repair       cells named hold*, split by the pin that their chain ends at (SCD, D, output port,
                    partition or memory pin) and by the module of the register there; a chain that ends at a
                    scan input and at a functional pin counts as functional
  tie               tie-high and tie-low cells
  constant tree     buffers and inverters whose chain starts at a tie cell
  port buffer       the buffers that the flow puts at each port (input*, output*)
  antenna           antenna diodes
  <port> tree       buffers and inverters whose chain starts at one of the --ports (test_scan_en by default)
  repair buffer     other buffers and inverters that the layout steps added (rebuffer*, fanout*, split*, wire*,
                    max_cap*, max_length*, load_slew*), by the module of the cells that they drive most
  logic             the rest: the synthesized gates
A line that the parser cannot read stops the script with an error.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS_FALLBACK = set()


def read_lef_directions(paths):
    """{macro: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_def_components(path):
    """[(name, master)] of the DEF's components."""
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    components.append((match.group(1).replace('\\', ''), match.group(2)))
    if not components:
        sys.exit(f'cell_classes: no components in {path}')
    return components


def read_netlist(path):
    """{instance: (master, {pin: net})} of the top module of a flat netlist."""
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    instances = {}
    statement = re.compile(r'\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[[0-9]+\])?)\s*\)')
    body = text[text.index(';') + 1:]
    for chunk in body.split(';'):
        chunk = chunk.strip()
        if not chunk or chunk.split()[0] in ('input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'module'):
            continue
        if chunk.startswith('endmodule'):
            break
        match = statement.match(chunk)
        if not match:
            sys.exit(f'cell_classes: cannot read "{chunk[:80]}"')
        master, name, pins = match.group(1), match.group(2).strip().lstrip('\\'), match.group(3)
        connections = {pin: net.strip().lstrip('\\') for pin, net in connection.findall(pins)}
        instances[name] = (master, connections)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--ports', nargs='*', default=['test_scan_en'])
    parser.add_argument('--roots', type=int, default=0, help='also list the drivers with the most repair buffers')
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    components = read_def_components(args.def_file)
    instances = read_netlist(args.netlist)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f'cell_classes: no LEF macro {master} for {name}')
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f'cell_classes: no pin {pin} on {master}')
            if direction == 'OUTPUT':
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_buffer(master):
        return re.match(r'sg13g2_(buf|inv|dlygate)', master) is not None

    def module_of(name):
        match = re.match(r'(u_[A-Za-z0-9_]+)[./]', name)
        return match.group(1) if match else '(top)'

    def out_net(name):
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == 'OUTPUT':
                return net
        return None

    def in_net(name):
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == 'INPUT':
                return net
        return None

    def root_of(name):
        """The driver where a chain of buffers and inverters starts: (instance or port, master)."""
        seen = set()
        while name not in seen:
            seen.add(name)
            net = in_net(name)
            if net is None or net not in drivers:
                return net, 'port'
            driver, _ = drivers[net]
            master = instances[driver][0]
            if not is_buffer(master) or re.match(r'(clkbuf|clkload|clock_delay)', driver):
                return driver, master
            name = driver
        return name, 'loop'

    def port_of(name):
        """The port that a chain of buffers from this cell ends at, or its last net."""
        net = out_net(name)
        for _ in range(100):
            sinks = loads.get(net, [])
            if len(sinks) != 1 or not is_buffer(instances[sinks[0][0]][0]):
                break
            net = out_net(sinks[0][0])
        return net

    def ends_of(name):
        """Pins where a chain of hold cells ends, as (kind, module)."""
        found = []
        stack = [name]
        while stack:
            cell = stack.pop()
            net = out_net(cell)
            sinks = loads.get(net, [])
            if not sinks:
                found.append(('port', re.sub(r'\[[0-9]+\]$', '', net or '?')))
            for sink, pin in sinks:
                master = instances[sink][0]
                if sink.startswith('hold'):
                    stack.append(sink)
                elif master.startswith('rcw_part'):
                    found.append(('partition', re.sub(r'\[[0-9]+\]$', '', pin)))
                elif master.startswith('RM_'):
                    found.append(('memory', re.sub(r'\[[0-9]+\]$', '', pin)))
                elif re.match(r'sg13g2_(s?df|dll|dlh)', master):
                    found.append((pin if pin in ('SCD', 'D') else 'other', module_of(sink)))
                elif re.match(r'(output|input)', sink):
                    found.append(('port', re.sub(r'\[[0-9]+\]$', '', port_of(sink))))
                else:
                    found.append(('logic', module_of(sink)))
        return found

    counts = collections.Counter()
    roots = collections.Counter()
    masters = collections.Counter()
    blocks = collections.Counter()
    for name, master in components:
        if re.match(r'sg13g2_(fill|decap)', master):
            continue
        if master.startswith('rcw_part') or master.startswith('RM_'):
            blocks[master] += 1
            continue
        if name not in instances:
            sys.exit(f'cell_classes: {name} is in the DEF but not in the netlist')
        masters[master] += 1
        if name.startswith('spare_'):
            cls = 'spare'
        elif master.startswith('sg13g2_tie') and loads.get(out_net(name)) and \
                all(sink.startswith('spare_') for sink, _ in loads[out_net(name)]):
            cls = 'spare'
        elif name.startswith('hold'):
            ends = ends_of(name)
            # A chain that reaches a scan input and a functional pin (a port, a data input) was padded for the
            # functional one, since the shift path rides along on the same net: it counts there.
            functional = [end for end in ends if end[0] != 'SCD']
            kinds = collections.Counter(functional or ends)
            kind, module = kinds.most_common(1)[0][0] if kinds else ('?', '?')
            cls = f'hold repair: {kind} {module}'
        elif re.match(r'sg13g2_(s?df|dll|dlh|slgcp|lgcp)', master):
            cls = 'register'
        elif re.match(r'(clkbuf|clkload|clock_delay)', name):
            cls = 'clock tree'
        elif master.startswith('sg13g2_tie'):
            cls = 'tie'
        elif master == 'sg13g2_antennanp':
            cls = 'antenna'
        elif re.match(r'(input|output)[0-9]', name):
            cls = 'port buffer'
        elif is_buffer(master) and re.match(r'(rebuffer|fanout|split|wire|max_cap|max_length|load_slew|place)', name):
            root, root_master = root_of(name)
            if root_master.startswith('sg13g2_tie'):
                cls = 'constant tree'
            elif root_master == 'port' and root in args.ports:
                cls = f'{root} tree'
            elif root_master == 'port' or (root and root.startswith('input') and in_net(root) in args.ports):
                source = in_net(root) if root_master != 'port' else root
                cls = f'{source} tree' if source in args.ports else 'repair buffer'
            else:
                cls = 'repair buffer'
            if cls == 'repair buffer':
                roots[f'{root} ({root_master})'] += 1
        else:
            cls = 'logic'
        counts[cls] += 1

    total = sum(counts.values())
    print(f'placed cells {total} (not counted: ' + ', '.join(f'{n} {m}' for m, n in sorted(blocks.items())) + ')')
    print(f'placed cells without spares {total - counts["spare"]}')
    hold = sum(n for c, n in counts.items() if c.startswith('hold repair'))
    print(f'{"class":48s} {"cells":>7s}')
    for cls, n in sorted(counts.items(), key=lambda item: (item[0].startswith('hold'), -item[1])):
        print(f'{cls:48s} {n:7d}')
    print(f'{"hold repair, all":48s} {hold:7d}')
    if args.roots:
        print(f'drivers with the most repair buffers, the {args.roots} most:')
        for root, n in roots.most_common(args.roots):
            print(f'  {root:60s} {n:5d}')
    print('cells by kind, the twenty most:')
    for master, n in masters.most_common(20):
        print(f'  {master:32s} {n:7d}')


if __name__ == '__main__':
    main()
