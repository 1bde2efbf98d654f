# ==========================================================================
# eco_patch.py
# Functional patch between the base and the ECO netlist
# ==========================================================================
"""Find the registers whose next state the ECO netlist changes or adds, and
the gates of their new fan-in cones down to nets that the base netlist
already has.

Registers pair by name between the two netlists; gates and nets do not.
Every net of both netlists is simulated on the same random values of the
inputs, the register states and the macro outputs, and a net of the ECO
netlist whose values equal a base net's, or their complement, is taken from
the base. The pairing rests on simulation alone, so sign-off's equivalence
check proves the patched layout against the ECO netlist afterwards.
"""

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ==========================================================================
# Liberty
# ==========================================================================


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            nxt = text.find('\n  cell (', start)
            body = text[start:nxt if nxt > 0 else len(text)]
            cell = {'inputs': [], 'outputs': {}, 'register': bool(re.search(r'\n\s*ff\s*\(', body)),
                    'clock_gate': 'clock_gating_integrated_cell' in body}
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
                else:
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', chunk.split('\n    pin', 1)[0])
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    return compile(expression, function, 'eval')


# ==========================================================================
# Netlist
# ==========================================================================

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def register_key(instance):
    return instance.split('$')[0]


class Netlist:

    def __init__(self, path, cells):
        text = Path(path).read_text()
        module = text[text.index('module '):]
        ports = {'input': [], 'output': []}
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\])?\s*(\w+)\s*;', module, re.M):
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].append(f'{match.group(5)}[{bit}]')
            else:
                ports[match.group(1)].append(match.group(5))
        self.inputs = ports['input']
        self.outputs = ports['output']
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(module):
            master, name = match.group(1), net_name(match.group(2))
            if master in ('module', 'input', 'output', 'wire'):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.startswith('{'):
                    bits = [bit for bit in net[1:-1].replace('\n', ' ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        if bit.strip():
                            pins[f'{pin}[{index}]'] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            self.instances[name] = (master, pins)
            if cell is None:
                raise SystemExit(f'eco_patch: {path}: no Liberty cell {master} for {name}')
            for pin, net in pins.items():
                if pin.split('[')[0] in cell['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_key(name): name for name, (master, _) in self.instances.items()
                          if cells[master]['register'] and not name.startswith('spare')}


# ==========================================================================
# Simulation
# ==========================================================================


class Simulation:

    def __init__(self, netlist, cells, values, codes, override=None):
        self.netlist = netlist
        self.cells = cells
        self.values = values
        self.codes = codes
        self.override = override or {}
        self.memo = {}

    def variable(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(WIDTH)
        return self.values[key]

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = self.pending(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.evaluate(top)
            stack.pop()
        return self.memo[net]

    def pending(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return []
        name, pin = source
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell['register'] or cell['clock_gate'] or cell['outputs'].get(pin) is None:
            return []
        return [pins[input] for input in cell['inputs'] if input in pins and pins[input] not in self.memo]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        source = self.netlist.driver.get(net)
        if source is None:
            if net == 'scan_en':
                return 0
            return self.variable(('input', net))
        name, pin = source
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell['register']:
            return MASK & ~self.variable(('register', register_key(name)))
        if cell['clock_gate'] or cell['outputs'].get(pin) is None:
            return self.variable(('macro', name, pin))
        function = cell['outputs'][pin]
        if function not in self.codes:
            self.codes[function] = python_expression(function)
        scope = {input: self.pin_value(name, input, pins) for input in cell['inputs']}
        scope['MASK'] = MASK
        return MASK & eval(self.codes[function], {}, scope)

    def pin_value(self, name, pin, pins):
        if (name, pin) in self.override:
            return self.override[name, pin]
        if pin not in pins:
            return 0
        return self.net(pins[pin])

    def next_state(self, instance):
        master, pins = self.netlist.instances[instance]
        data = self.pin_value(instance, 'D', pins)
        if 'SE' in pins:
            enable = self.pin_value(instance, 'SE', pins)
            data = (enable & self.pin_value(instance, 'SI', pins)) | (~enable & MASK & data)
        return data


# ==========================================================================
# Patch
# ==========================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed base netlist')
    parser.add_argument('--eco', required=True, help='ECO synthesis netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='folder for the patch')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--mapped', help='the patch mapped onto spare masters: write patch.tcl only')
    args = parser.parse_args()
    if args.mapped:
        return write_tcl(Path(args.out), args.mapped, read_liberty(args.liberty))
    random.seed(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    eco = Netlist(args.eco, cells)
    values = {}
    codes = {}
    base_sim = Simulation(base, cells, values, codes)
    eco_sim = Simulation(eco, cells, values, codes)

    # Registers whose next state changed, and new ones
    changed = []
    added = []
    for key, instance in sorted(eco.registers.items()):
        if key not in base.registers:
            added.append(key)
        elif eco_sim.next_state(instance) != base_sim.next_state(base.registers[key]):
            changed.append(key)
    removed = sorted(set(base.registers) - set(eco.registers))
    print(f'eco_patch: {len(eco.registers)} registers, {len(changed)} changed, '
          f'{len(added)} added, {len(removed)} gone')
    if removed:
        raise SystemExit(f'eco_patch: registers gone from the ECO netlist: {removed[:10]}')
    if not changed and not added:
        raise SystemExit('eco_patch: no register changed')

    # Base nets by their values; nets driven by a cell come before ports,
    # so that no port gains a load beside its buffer
    ports = set(base.inputs) | set(base.outputs)
    base_nets = {}
    for net in sorted(set(base.driver) | set(base.loads)):
        source = base.driver.get(net)
        if source and source[0].startswith('spare'):
            continue
        if source is None and net not in base.inputs:
            continue
        value = base_sim.net(net)
        if value in (0, MASK):
            continue
        rank = (net in ports, len(base.loads.get(net, [])), net)
        for key, inverted in ((value, False), (MASK & ~value, True)):
            if key not in base_nets or rank < base_nets[key][2]:
                base_nets[key] = (net, inverted, rank)

    states = {eco.instances[eco.registers[key]][1]['QN']: key for key in added}
    state_values = {net: eco_sim.net(net) for net in states}
    eco_next = {key: eco_sim.next_state(eco.registers[key]) for key in changed + added}
    remaining = list(changed)

    # Rewiring: a base net in the changed cones whose loads there take a new
    # register's output instead. It is kept only if every other register and
    # every output stays as the ECO netlist has it.
    rewires = []
    while remaining:
        cone_gates, cone_nets = base_cone(base, cells, [base.registers[key] for key in remaining])
        best = None
        for net in sorted(cone_nets):
            pins = [(name, pin) for name, pin in base.loads.get(net, []) if name in cone_gates]
            for state_net, value in state_values.items():
                for inverted in (False, True):
                    drive = MASK & ~value if inverted else value
                    trial = Simulation(base, cells, values, codes, {pin: drive for pin in pins})
                    fixed = [key for key in remaining
                             if trial.next_state(base.registers[key]) == eco_next[key]]
                    if not fixed:
                        continue
                    rank = (-len(fixed), len(pins) + inverted, net)
                    if best is None or rank < best[0]:
                        best = (rank, net, pins, state_net, inverted, fixed)
        if best is None:
            break
        rank, net, pins, state_net, inverted, fixed = best
        trial = Simulation(base, cells, values, codes, {pin: MASK & ~state_values[state_net]
                                                         if inverted else state_values[state_net] for pin in pins})
        spoiled = [key for key in base.registers if key not in remaining and not key.startswith('spare')
                   and trial.next_state(base.registers[key]) != eco_sim.next_state(eco.registers[key])]
        # Outputs that differ already, the scan outputs of the base, are left out
        spoiled += [port for port in base.outputs if trial.net(port) != eco_sim.net(port)
                    and base_sim.net(port) == eco_sim.net(port)]
        if spoiled:
            print(f'eco_patch: rewiring {net} would change {spoiled[:5]}')
            break
        rewires.append({'net': net, 'pins': pins, 'state': states[state_net], 'state_net': state_net,
                        'inverted': inverted, 'registers': fixed})
        remaining = [key for key in remaining if key not in fixed]

    # One gate over a base net: the new next state is a base net qualified
    # by a new register's output
    qualified = {}
    for key in list(remaining):
        target = eco_next[key]
        for state_net, value in state_values.items():
            for term in (value, MASK & ~value):
                for form in ('and', 'or'):
                    if form == 'and':
                        if target & ~term & MASK:
                            continue
                        wanted = lambda candidate: (candidate ^ target) & term == 0
                    else:
                        if ~target & term & MASK:
                            continue
                        wanted = lambda candidate: (candidate ^ target) & ~term & MASK == 0
                    for candidate, (net, inverted, rank) in base_nets.items():
                        if wanted(candidate):
                            qualified[key] = (form, net, inverted, state_net, term != value)
                            break
                    if key in qualified:
                        break
                if key in qualified:
                    break
            if key in qualified:
                break
        if key in qualified:
            remaining.remove(key)

    # The rest: new cones down to base nets
    taps = {}
    gates = []
    seen = set()
    stack = [eco.instances[eco.registers[key]][1]['D'] for key in remaining + added]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in states:
            continue
        value = eco_sim.net(net)
        if value in (0, MASK):
            taps[net] = ("1'b1" if value else "1'b0", False)
            continue
        if value in base_nets:
            taps[net] = base_nets[value][:2]
            continue
        name, pin = eco.driver[net]
        master, pins = eco.instances[name]
        cell = cells[master]
        if cell['register'] or cell['clock_gate'] or cell['outputs'].get(pin) is None:
            raise SystemExit(f'eco_patch: {net} comes from {name} ({master}), which the base lacks')
        gates.append(name)
        stack.extend(pins[input] for input in cell['inputs'] if input in pins)

    # Patch module: base nets and new register outputs in, next states and
    # rewired drives out
    inputs = {}
    names = {}
    body = []

    def base_port(net, inverted):
        if net.startswith("1'b"):
            return net
        if net not in inputs:
            inputs[net] = f'base{len(inputs)}'
        return f'~{inputs[net]}' if inverted else inputs[net]

    state_ports = {net: f'state{index}' for index, net in enumerate(sorted(states))}
    names.update(state_ports)
    for net, (base_net, inverted) in sorted(taps.items()):
        names[net] = f'wire{len(names)}'
        body.append(f'  assign {names[net]} = {base_port(base_net, inverted)};')
    for name in sorted(gates):
        for net in eco.instances[name][1].values():
            names.setdefault(net, f'wire{len(names)}')
    for name in sorted(gates):
        master, pins = eco.instances[name]
        cell = cells[master]
        for pin, function in cell['outputs'].items():
            if pin not in pins:
                continue
            expression = re.sub(r'\b\w+\b', lambda token: names.get(pins.get(token.group(0)), "1'b0")
                                if token.group(0) in cell['inputs'] else token.group(0), function)
            expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            body.append(f'  assign {names[pins[pin]]} = {expression};')

    outputs = []
    registers = []
    for key in changed + added:
        port = f'next{len(registers)}'
        entry = {'register': key, 'next': port, 'base_instance': base.registers.get(key),
                 'eco_instance': eco.registers[key]}
        if key in added:
            state_net = eco.instances[eco.registers[key]][1]['QN']
            entry['state'] = state_ports[state_net]
        if any(key in rewire['registers'] for rewire in rewires):
            entry['by'] = 'rewiring'
            entry['next'] = None
            registers.append(entry)
            continue
        outputs.append(port)
        if key in qualified:
            form, net, inverted, state_net, negated = qualified[key]
            term = f'~{state_ports[state_net]}' if negated else state_ports[state_net]
            body.append(f'  assign {port} = {base_port(net, inverted)} {"&" if form == "and" else "|"} {term};')
            entry['by'] = f'{form} of a base net and a new register'
        else:
            body.append(f'  assign {port} = {names[eco.instances[eco.registers[key]][1]["D"]]};')
            entry['by'] = 'new cone'
        registers.append(entry)
    for index, rewire in enumerate(rewires):
        port = f'rewire{index}'
        rewire['port'] = port
        outputs.append(port)
        term = state_ports[rewire['state_net']]
        body.append(f'  assign {port} = {"~" if rewire["inverted"] else ""}{term};')

    internal = sorted(value for net, value in names.items() if value.startswith('wire'))
    port_list = [f'  input  logic {port}' for port in list(inputs.values()) + sorted(state_ports.values())]
    port_list += [f'  output logic {port}' for port in outputs]
    with open(out / 'patch.v', 'w') as handle:
        handle.write('// generated by flow/eco_patch.py\n')
        handle.write('module eco_patch (\n' + ',\n'.join(port_list) + '\n);\n')
        for name in internal:
            handle.write(f'  logic {name};\n')
        handle.write('\n'.join(body) + '\nendmodule\n')
    patch = {
        'generator': 'flow/eco_patch.py',
        'inputs': {port: net for net, port in inputs.items()},
        'states': {port: states[net] for net, port in state_ports.items()},
        'registers': registers,
        'rewires': [{'port': rewire['port'], 'net': rewire['net'], 'pins': rewire['pins'],
                     'state': rewire['state'], 'inverted': rewire['inverted'],
                     'registers': rewire['registers']} for rewire in rewires],
        'eco_gates': [{'instance': name, 'master': eco.instances[name][0]} for name in sorted(gates)],
    }
    (out / 'patch.json').write_text(json.dumps(patch, indent=2) + '\n')

    for entry in registers:
        print(f'eco_patch: {entry["register"]:<26} {entry["by"]}')
    for rewire in rewires:
        pins = ' '.join(f'{name}/{pin}' for name, pin in rewire['pins'])
        print(f'eco_patch: rewire {rewire["net"]} at {pins} to {"~" if rewire["inverted"] else ""}'
              f'{rewire["state"]} output')
    for key, (form, net, inverted, state_net, negated) in qualified.items():
        print(f'eco_patch: {key} = {"~" if inverted else ""}{net} {form} {"~" if negated else ""}{states[state_net]} output')
    print(f'eco_patch: {len(gates)} gates of the ECO netlist over {len(taps)} base nets')
    for name in sorted(gates):
        print(f'eco_patch:   {eco.instances[name][0]:<28} {name}')


def write_tcl(out, mapped, cells):
    """The patch and its mapped gates as Tcl lists for the layout stage"""
    patch = json.loads((out / 'patch.json').read_text())
    text = Path(mapped).read_text()
    module = text[text.index('module '):]
    gates = []
    for match in INSTANCE.finditer(module):
        master, name = match.group(1), net_name(match.group(2))
        if master in ('module', 'input', 'output', 'wire'):
            continue
        if master not in cells:
            raise SystemExit(f'eco_patch: {mapped}: unknown cell {master}')
        pins = CONNECTION.findall(match.group(3))
        gates.append(f'{{{name} {master} {{{" ".join(f"{pin} {net_name(net)}" for pin, net in pins)}}}}}')
    aliases = []
    for target, source in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', module, re.M):
        if source.startswith("1'"):
            raise SystemExit(f'eco_patch: {mapped}: {target} is constant, and no tie cell is mapped')
        aliases.append(f'{net_name(target)} {net_name(source)}')
    registers = [f'{{{entry["register"]} {entry["next"] or "-"} {{{entry["base_instance"] or ""}}}}}'
                 for entry in patch['registers']]
    rewires = [f'{{{rewire["port"]} {{{" ".join(f"{{{name} {pin}}}" for name, pin in rewire["pins"])}}}}}'
               for rewire in patch['rewires']]
    lines = [
        '# generated by flow/eco_patch.py',
        f'set eco_inputs    {{{" ".join(f"{port} {{{net}}}" for port, net in patch["inputs"].items())}}}',
        f'set eco_states    {{{" ".join(f"{port} {{{key}}}" for port, key in patch["states"].items())}}}',
        f'set eco_registers {{{" ".join(registers)}}}',
        f'set eco_rewires   {{{" ".join(rewires)}}}',
        f'set eco_gates     {{{" ".join(gates)}}}',
        f'set eco_aliases   {{{" ".join(aliases)}}}',
    ]
    (out / 'patch.tcl').write_text('\n'.join(lines) + '\n')
    print(f'eco_patch: {len(gates)} mapped gates, {len(aliases)} direct connections')


def base_cone(netlist, cells, registers):
    """Gates and nets in the combinational fan-in of the registers' D pins"""
    gates = set()
    nets = set()
    stack = [netlist.instances[name][1]['D'] for name in registers]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        source = netlist.driver.get(net)
        if source is None:
            continue
        name, pin = source
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell['register'] or cell['clock_gate'] or cell['outputs'].get(pin) is None:
            continue
        gates.add(name)
        stack.extend(pins[input] for input in cell['inputs'] if input in pins)
    gates.update(registers)
    return gates, nets


if __name__ == '__main__':
    sys.exit(main())
