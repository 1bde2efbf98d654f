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

# A cone with more inputs than this is compared on random values only
PROOF_INPUTS = 20

# Taps that no patch takes
HOLD_MASTERS = ('HB',)
DELAY_MASTERS = ('DLY', 'DEL')
CLOCK_MASTERS = ('ICG', 'CKINV', 'CKBUF')
CLOCK_INSTANCES = ('clkbuf', 'clkload')
SCAN_PINS = ('SI', 'SE')
SCAN_OUTPUTS = ('scan_out',)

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
            cell = {'inputs': [], 'outputs': {}, 'clocks': set(),
                    'register': bool(re.search(r'\n\s*ff\s*\(', body)),
                    'clock_gate': 'clock_gating_integrated_cell' in body}
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
                    if re.search(r'\n\s*clock\s*:\s*true', chunk.split('\n    pin', 1)[0]):
                        cell['clocks'].add(pin.group(1))
                else:
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', chunk.split('\n    pin', 1)[0])
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def is_logic(cell):
    return not cell['register'] and not cell['clock_gate'] and None not in cell['outputs'].values()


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
        self.output_set = set(self.outputs)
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

    def __init__(self, netlist, cells, values, codes, override=None, ties=None, scan=False, mask=MASK,
                 shared=None, affected=()):
        self.netlist = netlist
        self.cells = cells
        self.values = values
        self.codes = codes
        self.override = override or {}
        self.ties = ties or {}
        self.scan = scan
        self.mask = mask
        self.shared = shared
        self.affected = affected
        self.memo = {}

    def variable(self, key):
        if key not in self.values:
            if self.mask != MASK:
                raise KeyError(f'eco_patch: {key} outside the proof\'s inputs')
            self.values[key] = random.getrandbits(WIDTH)
        return self.values[key]

    def known(self, net):
        if net in self.memo:
            return True
        if self.shared is not None and net not in self.affected and net in self.shared:
            self.memo[net] = self.shared[net]
            return True
        return False

    def net(self, net):
        if self.known(net):
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if self.known(top):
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
        return [pins[input] for input in cell['inputs']
                if input in pins and (name, input) not in self.ties and not self.known(pins[input])]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        source = self.netlist.driver.get(net)
        if source is None:
            if net == 'scan_en':
                return self.mask if self.scan else 0
            return self.variable(('input', net))
        name, pin = source
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell['register']:
            return self.mask & ~self.variable(('register', register_key(name)))
        if cell['clock_gate'] or cell['outputs'].get(pin) is None:
            return self.variable(('macro', name, pin))
        function = cell['outputs'][pin]
        if function not in self.codes:
            self.codes[function] = python_expression(function)
        scope = {input: self.pin_value(name, input, pins) for input in cell['inputs']}
        scope['MASK'] = self.mask
        return self.mask & eval(self.codes[function], {}, scope)

    def pin_value(self, name, pin, pins):
        if (name, pin) in self.ties:
            return self.mask if self.ties[name, pin] else 0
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
            data = (enable & self.pin_value(instance, 'SI', pins)) | (~enable & self.mask & data)
        return data

    def target(self, target):
        """A register's next state, a net, or an instance pin"""
        if target[0] == 'next':
            return self.next_state(target[1])
        if target[0] == 'net':
            return self.net(target[1])
        return self.pin_value(target[1], target[2], self.netlist.instances[target[1]][1])


# ==========================================================================
# Screened nets
# ==========================================================================


def def_clock_nets(path):
    """Nets of clock use in a DEF"""
    nets = set()
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            stripped = line.lstrip()
            if stripped.startswith('- '):
                current = stripped.split()[1].replace('\\', '')
            if '+ USE CLOCK' in line and current:
                nets.add(current)
    return nets


def screen_nets(netlist, cells, def_file=None):
    """Base nets that no patch may take, each with its reason"""
    reasons = {}

    # Timing and clock cells
    for net, (name, pin) in netlist.driver.items():
        master = netlist.instances[name][0]
        if master.startswith(HOLD_MASTERS):
            reasons[net] = f'driven by hold buffer {name} ({master})'
        elif master.startswith(DELAY_MASTERS):
            reasons[net] = f'driven by delay cell {name} ({master})'
        elif cells[master]['clock_gate'] or master.startswith(CLOCK_MASTERS) or name.startswith(CLOCK_INSTANCES):
            reasons[net] = f'driven by clock cell {name} ({master})'

    # Clock nets: the fan-in of every clock pin through buffers and inverters
    stack = [net for name, (master, pins) in netlist.instances.items()
             for pin, net in pins.items() if pin in cells[master]['clocks']]
    clocks = set(def_clock_nets(def_file)) if def_file else set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        clocks.add(net)
        source = netlist.driver.get(net)
        if source is None:
            continue
        master, pins = netlist.instances[source[0]]
        cell = cells[master]
        if is_logic(cell) and len(cell['inputs']) == 1 and cell['inputs'][0] in pins:
            stack.append(pins[cell['inputs'][0]])
    for net in clocks:
        reasons.setdefault(net, 'a clock net')

    # Scan-only nets: SI pins or scan outputs in their fan-out, and nothing
    # else that the function uses
    functional = set(port for port in netlist.outputs if not port.startswith(SCAN_OUTPUTS))
    scan = set(port for port in netlist.outputs if port.startswith(SCAN_OUTPUTS))
    for net, loads in netlist.loads.items():
        for name, pin in loads:
            cell = cells[netlist.instances[name][0]]
            if is_logic(cell) or pin in cell['clocks']:
                continue
            if cell['register'] and pin in SCAN_PINS:
                scan.add(net)
            else:
                functional.add(net)
    for reached in (functional, scan):
        stack = list(reached)
        while stack:
            source = netlist.driver.get(stack.pop())
            if source is None:
                continue
            master, pins = netlist.instances[source[0]]
            if not is_logic(cells[master]):
                continue
            for input in cells[master]['inputs']:
                if input in pins and pins[input] not in reached:
                    reached.add(pins[input])
                    stack.append(pins[input])
    for net in scan - functional:
        reasons.setdefault(net, 'on the scan path only')
    return reasons


def trace_back(netlist, cells, net, reasons):
    """The first unscreened net behind a screened one, through buffers and
    inverters, with its inversion, or None"""
    inverted = False
    for _ in range(64):
        if net not in reasons:
            return net, inverted
        source = netlist.driver.get(net)
        if source is None:
            return None
        name, pin = source
        master, pins = netlist.instances[name]
        cell = cells[master]
        if not is_logic(cell) or len(cell['inputs']) != 1 or cell['inputs'][0] not in pins:
            return None
        input = cell['inputs'][0]
        function = cell['outputs'][pin].replace(' ', '').strip('()')
        if function == f'!{input}':
            inverted = not inverted
        elif function != input:
            return None
        net = pins[input]
    return None


# ==========================================================================
# Cones and proofs
# ==========================================================================


def cone_depths(netlist, cells, registers):
    """Logic gates in the fan-in of the registers' D pins, by their depth"""
    depths = {}
    frontier = [netlist.instances[name][1]['D'] for name in registers]
    depth = 0
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            source = netlist.driver.get(net)
            if source is None:
                continue
            name = source[0]
            master, pins = netlist.instances[name]
            if not is_logic(cells[master]):
                continue
            depths.setdefault(name, depth)
            following.extend(pins[input] for input in cells[master]['inputs'] if input in pins)
        frontier = following
        depth += 1
    return depths


def fan_out(netlist, cells, instance):
    """Nets in the combinational fan-out of a gate, and the register, port and
    macro pins that they reach"""
    master, pins = netlist.instances[instance]
    stack = [net for pin, net in pins.items() if pin in cells[master]['outputs']]
    nets = set()
    sinks = set()
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in netlist.output_set:
            sinks.add(('net', net))
        for name, pin in netlist.loads.get(net, []):
            load_master, load_pins = netlist.instances[name]
            cell = cells[load_master]
            if cell['register']:
                sinks.add(('next', name))
            elif not is_logic(cell):
                sinks.add(('pin', name, pin))
            else:
                stack.extend(load_pins[output] for output in cell['outputs'] if output in load_pins)
    return nets, sorted(sinks)


def support(netlist, cells, ties, target):
    """Inputs, register states and macro outputs that a target depends on"""
    master, pins = netlist.instances.get(target[1], (None, {}))
    if target[0] == 'next':
        stack = [pins[pin] for pin in ('D', 'SE', 'SI') if pin in pins and (target[1], pin) not in ties]
    elif target[0] == 'net':
        stack = [target[1]]
    else:
        stack = [pins[target[2]]] if target[2] in pins and (target[1], target[2]) not in ties else []
    keys = set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'"):
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            if net != 'scan_en':
                keys.add(('input', net))
            continue
        name, pin = source
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell['register']:
            keys.add(('register', register_key(name)))
        elif cell['clock_gate'] or cell['outputs'].get(pin) is None:
            keys.add(('macro', name, pin))
        else:
            stack.extend(pins[input] for input in cell['inputs'] if input in pins and (name, input) not in ties)
    return keys


def pattern(index, count):
    """Bit k of the result is bit index of k, over 2**count bits"""
    if index < 3:
        unit = bytes([(0xAA, 0xCC, 0xF0)[index]])
    else:
        half = (1 << index) // 8
        unit = bytes(half) + b'\xff' * half
    return int.from_bytes(unit * ((1 << count) // 8 // len(unit)), 'little')


def exhaustive(cells, codes, left, right):
    """Both sides (netlist, ties, scan, target) on every value of their
    joint inputs: True or False, or None over PROOF_INPUTS, and the count"""
    keys = support(left[0], cells, left[1], left[3]) | support(right[0], cells, right[1], right[3])
    if len(keys) > PROOF_INPUTS:
        return None, len(keys)
    count = max(len(keys), 3)
    mask = (1 << (1 << count)) - 1
    values = {key: pattern(index, count) for index, key in enumerate(sorted(keys, key=repr))}
    results = [Simulation(netlist, cells, values, codes, ties=ties, scan=scan, mask=mask).target(target)
               for netlist, ties, scan, target in (left, right)]
    return results[0] == results[1], len(keys)


def check_tie(base, eco, cells, codes, values, sims, tie, sinks, affected):
    """Every load that a tie reaches against the ECO netlist in function and
    against the base in scan shift: the faults, and how it was checked"""
    base_sim, eco_sim, base_scan = sims
    trial = Simulation(base, cells, values, codes, ties=tie, shared=base_sim.memo, affected=affected)
    trial_scan = Simulation(base, cells, values, codes, ties=tie, scan=True, shared=base_scan.memo,
                            affected=affected)
    checks = []
    for sink in sinks:
        label = '/'.join(sink[1:]) if sink[0] == 'pin' else sink[1]
        reference = ((base, {}, False, sink), base_sim)
        if sink[0] == 'next' and register_key(sink[1]) in eco.registers:
            reference = ((eco, {}, False, ('next', eco.registers[register_key(sink[1])])), eco_sim)
        elif sink[0] == 'net' and base_sim.net(sink[1]) == eco_sim.net(sink[1]):
            reference = ((eco, {}, False, sink), eco_sim)
        checks.append((label, (base, tie, False, sink), trial, *reference))
        checks.append((f'{label} in scan shift', (base, tie, True, sink), trial_scan, (base, {}, True, sink),
                       base_scan))

    # Random values first, then every value of the smaller cones
    faults = [label for label, left, left_sim, right, right_sim in checks
              if left_sim.target(left[3]) != right_sim.target(right[3])]
    proved = 0
    largest = 0
    simulated = []
    if not faults:
        for label, left, left_sim, right, right_sim in checks:
            equal, inputs = exhaustive(cells, codes, left, right)
            if equal is None:
                simulated.append(label)
            elif not equal:
                faults.append(f'{label} (proof)')
            else:
                proved += 1
                largest = max(largest, inputs)
    return faults, {'proved': proved, 'largest_cone_inputs': largest, 'random_only': simulated}


# ==========================================================================
# Patch
# ==========================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed base netlist')
    parser.add_argument('--eco', required=True, help='ECO synthesis netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--def', dest='def_file', help='base DEF, for the nets of clock use')
    parser.add_argument('--out', required=True, help='folder for the patch')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--no-tie', action='store_true', help='skip the tie form')
    parser.add_argument('--prefer-driver', metavar='PREFIX',
                        help='rank first the nets that masters of this prefix drive, screened or not')
    parser.add_argument('--mapped', help='the patch mapped onto spare masters: write patch.tcl only')
    args = parser.parse_args()
    if args.mapped:
        return write_tcl(Path(args.out), args.mapped, read_liberty(args.liberty))
    random.seed(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ('patch.json', 'patch.v'):
        (out / name).unlink(missing_ok=True)

    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    eco = Netlist(args.eco, cells)
    values = {}
    codes = {}
    base_sim = Simulation(base, cells, values, codes)
    eco_sim = Simulation(eco, cells, values, codes)
    base_scan = Simulation(base, cells, values, codes, scan=True)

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

    screen = screen_nets(base, cells, args.def_file)
    counts = {}
    for reason in screen.values():
        kind = ' '.join(reason.split()[:4]) if reason.startswith('driven') else reason
        counts[kind] = counts.get(kind, 0) + 1
    print(f'eco_patch: {len(screen)} base nets screened: '
          + ', '.join(f'{count} {kind}' for kind, count in sorted(counts.items())))

    # Base nets by their values; nets driven by a cell come before ports,
    # so that no port gains a load beside its buffer
    ports = set(base.inputs) | set(base.outputs)
    base_nets = {}
    screened_nets = {}
    for net in sorted(set(base.driver) | set(base.loads)):
        source = base.driver.get(net)
        if source and source[0].startswith('spare'):
            continue
        if source is None and net not in base.inputs:
            continue
        value = base_sim.net(net)
        if value in (0, MASK):
            continue
        preferred = bool(args.prefer_driver and source and base.instances[source[0]][0].startswith(args.prefer_driver))
        rank = (not preferred, net in ports, len(base.loads.get(net, [])), net)
        table = screened_nets if net in screen and not preferred else base_nets
        for key, inverted in ((value, False), (MASK & ~value, True)):
            if key not in table or rank < table[key][2]:
                table[key] = (net, inverted, rank)

    # A net that a hold buffer, delay cell or clock cell drives, or that only
    # the scan chain loads, gives way to the net behind its buffers. A tap
    # there would tie the patch's timing to a hold fix or to the chain order.
    traced = {}
    for key, (net, inverted, rank) in screened_nets.items():
        if key in base_nets and base_nets[key][2] < rank:
            continue
        found = trace_back(base, cells, net, screen)
        if found is None:
            continue
        source_net, flip = found
        if base_sim.net(source_net) ^ (MASK if inverted != flip else 0) != key:
            continue
        base_nets[key] = (source_net, inverted != flip,
                          (True, source_net in ports, len(base.loads.get(source_net, [])), source_net))
        traced[source_net] = (net, screen[net])

    states = {eco.instances[eco.registers[key]][1]['QN']: key for key in added}
    state_values = {net: eco_sim.net(net) for net in states}
    eco_next = {key: eco_sim.next_state(eco.registers[key]) for key in changed + added}
    remaining = list(changed)

    # Ties: one input of a base gate in a changed cone held at its
    # non-controlling value, checked at every load that the gate reaches
    ties = []
    tied_nets = set()
    tied_sinks = set()
    tie_reason = 'the tie form was not asked for' if args.no_tie else \
        'no input of a base gate held at 0 or 1 gives the new next state alone'
    while remaining and not args.no_tie:
        depths = cone_depths(base, cells, [base.registers[key] for key in remaining])
        difference = {key: base_sim.next_state(base.registers[key]) ^ eco_next[key] for key in remaining}
        candidates = []
        for name in sorted(depths, key=lambda gate: (depths[gate], gate)):
            master, pins = base.instances[name]
            if name.startswith('spare') or any(net in screen for pin, net in pins.items()
                                                if pin in cells[master]['outputs']):
                continue
            cell = cells[master]
            outputs = [pin for pin in cell['outputs'] if pin in pins]
            for pin in cell['inputs']:
                if pin not in pins or pins[pin].startswith("1'"):
                    continue
                for constant in (1, 0):
                    if base_sim.net(pins[pin]) == (MASK if constant else 0):
                        continue
                    local = Simulation(base, cells, values, codes, ties={(name, pin): constant},
                                       shared=base_sim.memo, affected=set(pins[output] for output in outputs))
                    change = 0
                    for output in outputs:
                        change |= local.net(pins[output]) ^ base_sim.net(pins[output])
                    hopeful = [key for key in remaining if difference[key] & ~change & MASK == 0]
                    if not hopeful:
                        continue
                    affected, sinks = fan_out(base, cells, name)
                    if affected & tied_nets or tied_sinks.intersection(sinks):
                        continue
                    trial = Simulation(base, cells, values, codes, ties={(name, pin): constant},
                                       shared=base_sim.memo, affected=affected)
                    fixed = [key for key in hopeful if trial.next_state(base.registers[key]) == eco_next[key]]
                    if fixed:
                        candidates.append(((-len(fixed), depths[name], len(sinks), name, pin, -constant),
                                           name, pin, constant, fixed, sinks, affected))
        chosen = None
        for rank, name, pin, constant, fixed, sinks, affected in sorted(candidates)[:20]:
            faults, check = check_tie(base, eco, cells, codes, values, (base_sim, eco_sim, base_scan),
                                      {(name, pin): constant}, sinks, affected)
            if faults:
                print(f'eco_patch: holding {name}/{pin} at {constant} would change {", ".join(faults[:5])}')
                continue
            chosen = {'instance': name, 'master': base.instances[name][0], 'pin': pin, 'value': constant,
                      'net': base.instances[name][1][pin], 'registers': fixed, 'loads': len(sinks), 'check': check}
            break
        if chosen is None:
            if candidates:
                tie_reason = 'every tie that gives the new next state changes another load'
            break
        ties.append(chosen)
        tied_nets |= affected
        tied_sinks.update(sinks)
        remaining = [key for key in remaining if key not in chosen['registers']]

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
        tie = next((tie for tie in ties if key in tie['registers']), None)
        if tie:
            entry['by'] = 'tie'
            entry['next'] = None
            entry['reason'] = (f'{tie["instance"]}/{tie["pin"]} held at {tie["value"]} gives the new next state '
                               f'with no new gate')
            registers.append(entry)
            continue
        entry['reason'] = tie_reason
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

    # No screened net goes into the patch, whatever ranked it first
    refused = [(port, net, screen[net]) for net, port in inputs.items() if net in screen]
    for port, net, reason in refused:
        print(f'FAIL eco_patch: patch input {port} would take {net}, {reason}')
    if refused:
        print(f'FAIL eco_patch: {len(refused)} screened base nets in the patch, no patch written')
        return 1
    passed_over = [{'net': traced[net][0], 'reason': traced[net][1], 'taken': net}
                   for net in sorted(inputs) if net in traced]

    internal = sorted(value for net, value in names.items() if value.startswith('wire'))
    port_list = [f'  input  logic {port}' for port in list(inputs.values()) + sorted(state_ports.values())]
    port_list += [f'  output logic {port}' for port in outputs]
    with open(out / 'patch.v', 'w') as handle:
        handle.write('// generated by flow/eco_patch.py\n')
        handle.write('module eco_patch (\n' + ',\n'.join(port_list) + '\n);\n')
        for name in internal:
            handle.write(f'  logic {name};\n')
        handle.write('\n'.join(body) + '\nendmodule\n')
    forms = sorted(set('tie' if entry['by'] == 'tie' else 'gates' for entry in registers))
    patch = {
        'generator': 'flow/eco_patch.py',
        'choice': ' and '.join(forms),
        'inputs': {port: net for net, port in inputs.items()},
        'passed_over': passed_over,
        'ties': ties,
        'states': {port: states[net] for net, port in state_ports.items()},
        'registers': registers,
        'rewires': [{'port': rewire['port'], 'net': rewire['net'], 'pins': rewire['pins'],
                     'state': rewire['state'], 'inverted': rewire['inverted'],
                     'registers': rewire['registers']} for rewire in rewires],
        'eco_gates': [{'instance': name, 'master': eco.instances[name][0]} for name in sorted(gates)],
    }
    (out / 'patch.json').write_text(json.dumps(patch, indent=2) + '\n')

    for entry in registers:
        print(f'eco_patch: {entry["register"]:<26} {entry["by"]}: {entry["reason"]}')
    for tie in ties:
        check = tie['check']
        print(f'eco_patch: tie {tie["instance"]}/{tie["pin"]} ({tie["master"]}) to {tie["value"]}, off '
              f'{tie["net"]}, for {" ".join(tie["registers"])}')
        print(f'eco_patch: tie checked at {tie["loads"]} loads in function and scan shift: {check["proved"]} '
              f'proved on every value of up to {check["largest_cone_inputs"]} cone inputs, '
              f'{len(check["random_only"])} on {WIDTH} random values only')
    for entry in passed_over:
        print(f'eco_patch: {entry["net"]} passed over ({entry["reason"]}), {entry["taken"]} taken')
    for rewire in rewires:
        pins = ' '.join(f'{name}/{pin}' for name, pin in rewire['pins'])
        print(f'eco_patch: rewire {rewire["net"]} at {pins} to {"~" if rewire["inverted"] else ""}'
              f'{rewire["state"]} output')
    for key, (form, net, inverted, state_net, negated) in qualified.items():
        print(f'eco_patch: {key} = {"~" if inverted else ""}{net} {form} {"~" if negated else ""}{states[state_net]} output')
    print(f'eco_patch: {len(gates)} gates of the ECO netlist over {len(taps)} base nets, {len(ties)} ties')
    print(f'eco_patch: choice {patch["choice"]}')
    for name in sorted(gates):
        print(f'eco_patch:   {eco.instances[name][0]:<28} {name}')


def write_tcl(out, mapped, cells):
    """The patch and its mapped gates as Tcl lists for the layout stage"""
    patch = json.loads((out / 'patch.json').read_text())
    needs_gates = any(entry['next'] for entry in patch['registers']) or patch['rewires']
    if not Path(mapped).exists():
        if needs_gates:
            raise SystemExit(f'eco_patch: {mapped} missing, and the patch has gates')
        text = 'module eco_patch ();\nendmodule\n'
    else:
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
    ties = [f'{{{tie["instance"]} {tie["pin"]} {tie["value"]}}}' for tie in patch.get('ties', [])]
    lines = [
        '# generated by flow/eco_patch.py',
        f'set eco_inputs    {{{" ".join(f"{port} {{{net}}}" for port, net in patch["inputs"].items())}}}',
        f'set eco_states    {{{" ".join(f"{port} {{{key}}}" for port, key in patch["states"].items())}}}',
        f'set eco_registers {{{" ".join(registers)}}}',
        f'set eco_rewires   {{{" ".join(rewires)}}}',
        f'set eco_gates     {{{" ".join(gates)}}}',
        f'set eco_aliases   {{{" ".join(aliases)}}}',
        f'set eco_ties      {{{" ".join(ties)}}}',
    ]
    (out / 'patch.tcl').write_text('\n'.join(lines) + '\n')
    print(f'eco_patch: {len(gates)} mapped gates, {len(aliases)} direct connections, '
          f'{len(patch.get("ties", []))} ties')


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
