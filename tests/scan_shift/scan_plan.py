#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAINS = 16
FAULT_SWAP = (3, 4)
FAULT_CUT = 9

INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\w+) +\((.*?)\);', re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^(){}\s]+)\s*\)')
ASSIGN = re.compile(r'^ assign (\\\S+ |[^=\s]+) = (\\\S+ |[^;\s]+) ?;', re.MULTILINE)
CELL_FLAVOR = re.compile(r'^( \w+?)_ASAP7_75t_(?:L|SL) ', re.MULTILINE)


class PlanError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def cell_kind(master):
    base = master.split('_ASAP7_')[0]
    if base.startswith(('SDF', 'DFF')):
        return 'flop'
    if base.startswith(('BUF', 'HB')):
        return 'buffer'
    if base.startswith(('INV', 'CKINV')):
        return 'inverter'
    return 'other'


# CHAIN FILE
def read_chains(path):
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ('0', '1') \
                or fields[3] not in ('clk_core', 'clk_ring'):
            raise PlanError('%s line %d is not "chain position instance clock inverted": %s' % (path, number, line))
        chain, position = int(fields[0]), int(fields[1])
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise PlanError('%s line %d: chain %d position %d out of order' % (path, number, chain, position))
        entries.append(dict(name=fields[2].replace('\\', ''), clock=fields[3], inverted=int(fields[4])))
    if sorted(chains) != list(range(CHAINS)):
        raise PlanError('%s holds chains %s, not 0 to %d' % (path, sorted(chains), CHAINS - 1))
    for chain, entries in chains.items():
        if len({entry['clock'] for entry in entries}) != 1:
            raise PlanError('chain %d changes clock' % chain)
    return chains


# NETLIST
class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.instances[name] = dict(master=master, pins=pins, span=match.span(3))
            for pin in ('Y', 'QN'):
                if pin in pins:
                    self.drivers[pins[pin]] = name
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
        if not self.instances:
            raise PlanError('no cell instances found in the netlist')

    def source(self, net):
        """Walks back from a net through buffers and inverters; returns (end, inversions), where end is
        a flop instance, a port bit or None."""
        inversions = 0
        for _ in range(64):
            net = self.aliases.get(net, net)
            name = self.drivers.get(net)
            if name is None:
                return (net if re.fullmatch(r'scan_in\[\d+\]', net) else None), inversions
            cell = self.instances[name]
            kind = cell_kind(cell['master'])
            if kind == 'flop':
                return name, inversions
            if kind not in ('buffer', 'inverter') or 'A' not in cell['pins']:
                return None, inversions
            inversions += kind == 'inverter'
            net = cell['pins']['A']
        return None, inversions


def plan_chains(netlist, chains):
    plan = []
    for chain in range(CHAINS):
        entries = chains[chain]
        first, last = entries[0]['name'], entries[-1]['name']
        notes = []
        for name in (first, last):
            if name not in netlist.instances:
                raise PlanError('chain %d: %s is not in the netlist' % (chain, name))
        out_end, out_inversions = netlist.source('scan_out[%d]' % chain)
        if out_end != last:
            notes.append('scan_out[%d] traces back to %s, not to the last flop %s' % (chain, out_end, last))
        in_end, in_inversions = netlist.source(netlist.instances[first]['pins'].get('SI', ''))
        if in_end != 'scan_in[%d]' % chain:
            notes.append('the first flop %s takes SI from %s, not from scan_in[%d]' % (first, in_end, chain))
        inverts = entries[-1]['inverted'] ^ (out_inversions & 1) ^ (in_inversions & 1)
        plan.append(dict(chain=chain, length=len(entries), clock=entries[0]['clock'], inverts=inverts,
                         port_inverters=in_inversions + out_inversions, notes=notes))
    return plan


# FAULTS
def insert_faults(text, netlist, chains):
    """Swaps two scan inputs and ties the SI of the middle flop of one chain low."""
    low, high = ('(scan_in[%d])' % n for n in FAULT_SWAP)
    if text.count(low) == 0 or text.count(high) == 0:
        raise PlanError('no connection to scan_in[%d] or scan_in[%d] to swap' % FAULT_SWAP)
    text = text.replace(low, '(scan_in_swap)').replace(high, low).replace('(scan_in_swap)', high)

    victim = chains[FAULT_CUT][len(chains[FAULT_CUT]) // 2]['name']
    start, end = netlist.instances[victim]['span']
    body = text[start:end]
    cut = re.sub(r'\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)', ".SI(1'b0)", body)
    if cut == body:
        raise PlanError('no SI pin on %s' % victim)
    return text[:start] + cut + text[end:], victim


def main():
    parser = argparse.ArgumentParser(description='Prepares a gate-level netlist and its chain plan for the scan '
                                                 'shift simulation.')
    parser.add_argument('netlist')
    parser.add_argument('chains')
    parser.add_argument('out', help='folder for gates.v and plan.hex')
    parser.add_argument('--fault', action='store_true', help='swap scan_in[%d] and scan_in[%d] and cut chain %d'
                        % (FAULT_SWAP + (FAULT_CUT,)))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)

    try:
        chains = read_chains(arguments.chains)
        text = pathlib.Path(arguments.netlist).read_text()
        if len(re.findall(r'^module kaituna_eis \(', text, re.MULTILINE)) != 1:
            raise PlanError('%s does not hold exactly one module kaituna_eis' % arguments.netlist)
        netlist = Netlist(text)
        plan = plan_chains(netlist, chains)
        if arguments.fault:
            text, victim = insert_faults(text, netlist, chains)
            print('fault: scan_in[%d] and scan_in[%d] swapped, %s (chain %d position %d) takes SI from 0'
                  % (FAULT_SWAP + (victim, FAULT_CUT, len(chains[FAULT_CUT]) // 2)))
    except (PlanError, OSError, ValueError) as error:
        print('scan_plan: %s' % error, file=sys.stderr)
        return 2

    # The kit has Verilog models for its RVT cells only, and the L and SL cells have the same function.
    text = re.sub(r'^module kaituna_eis \(', 'module kaituna_eis_gates (', text, flags=re.MULTILINE)
    text = CELL_FLAVOR.sub(r'\1_ASAP7_75t_R ', text)
    out.mkdir(parents=True, exist_ok=True)
    # The file is left alone when unchanged, so the simulator is not rebuilt.
    text = '// Generated by tests/scan_shift/scan_plan.py from %s; do not edit.\n%s' % (arguments.netlist, text)
    gates = out / 'gates.v'
    if not gates.exists() or gates.read_text() != text:
        gates.write_text(text)
    words = ['%08x' % ((entry['inverts'] << 31) | ((entry['clock'] == 'clk_ring') << 30) | entry['length'])
             for entry in plan]
    (out / 'plan.hex').write_text('// Generated by tests/scan_shift/scan_plan.py; bit 31 inverting, bit 30 clk_ring, '
                                  'bits 29:0 length.\n' + '\n'.join(words) + '\n')
    for entry in plan:
        print('chain %2d: %4d flops on %s, %s (%d inverters at the ports)' % (
            entry['chain'], entry['length'], entry['clock'], 'inverting' if entry['inverts'] else 'non-inverting',
            entry['port_inverters']))
        for note in entry['notes']:
            print('SCAN-SHIFT NOTE chain %d: %s' % (entry['chain'], note))
    return 0


if __name__ == '__main__':
    sys.exit(main())
