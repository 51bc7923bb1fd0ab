#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py  Netlist copy with one fault, to see a check fail
# ============================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$', re.S)


def plain(name):
    return name.strip().lstrip('\\').replace('\\', '').replace(' ', '')


def fail(message):
    print(f'netlist_fault: {message}')
    sys.exit(1)


# ---- Netlist -------------------------------------------------------------------
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'{path}: {error.strerror}')
    pieces = text.split(';')
    cells = {}
    aliases = {}
    for index, piece in enumerate(pieces):
        match = ASSIGN.match(piece)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = STATEMENT.match(piece)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire'):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        cells[plain(match.group(2))] = (index, match.group(1), pins)
    return pieces, cells, aliases


def set_pin(pieces, cells, instance, pin, net):
    index, master, pins = cells[instance]
    if pin not in pins:
        fail(f'{instance} ({master}) has no pin {pin}')
    pattern = re.compile(r'(\.' + pin + r'\s*\()\s*' + re.escape(pins[pin]) + r'\s*\)')
    pieces[index], count = pattern.subn(lambda match: match.group(1) + net + ')', pieces[index])
    if count != 1:
        fail(f'pin {pin} of {instance} not found in its statement')
    pins[pin] = net


# ---- Faults --------------------------------------------------------------------
def drop_reset(pieces, cells, aliases, port):
    drivers = {}
    for instance, (_, master, pins) in cells.items():
        for pin in ('Q', 'X'):
            if pin in pins:
                drivers[plain(pins[pin])] = instance
    net = aliases.get(port, port)
    for _ in range(8):
        instance = drivers.get(net)
        if instance is None:
            fail(f'no cell drives {port}')
        _, master, pins = cells[instance]
        if 'RESET_B' in pins:
            print(f'netlist_fault: {instance} ({master}) drives {port}, RESET_B {pins["RESET_B"]} -> 1\'b1')
            set_pin(pieces, cells, instance, 'RESET_B', "1'b1")
            return
        if not re.match(r'sg13g2_(buf|dlygate)', master):
            fail(f'{port} is driven by {instance} ({master}), not by a flop or buffer')
        net = aliases.get(plain(pins['A']), plain(pins['A']))
    fail(f'no flop found behind {port}')


def read_chain(path, chain):
    members = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) == 4 and fields[0] == str(chain):
            members[int(fields[1])] = plain(fields[2])
    if not members:
        fail(f'chain {chain} is not in {path}')
    return members


def scan_flop(cells, members, position):
    if position not in members:
        fail(f'position {position} is not in the chain')
    instance = members[position]
    if instance not in cells:
        fail(f'{instance} is not in the netlist')
    return instance


def swap_inputs(pieces, cells, members, first, second):
    one = scan_flop(cells, members, first)
    two = scan_flop(cells, members, second)
    net_one = cells[one][2]['SCD']
    net_two = cells[two][2]['SCD']
    print(f'netlist_fault: SCD of {one} ({net_one.strip()}) and {two} ({net_two.strip()}) swapped')
    set_pin(pieces, cells, one, 'SCD', net_two)
    set_pin(pieces, cells, two, 'SCD', net_one)


def cut_link(pieces, cells, members, position):
    instance = scan_flop(cells, members, position)
    print(f'netlist_fault: SCD of {instance} ({cells[instance][2]["SCD"].strip()}) -> 1\'b0')
    set_pin(pieces, cells, instance, 'SCD', "1'b0")


def move_clock(pieces, cells, members, position, donors):
    instance = scan_flop(cells, members, position)
    donor = scan_flop(cells, donors, 0)
    net = cells[donor][2]['CLK']
    print(f'netlist_fault: CLK of {instance} ({cells[instance][2]["CLK"].strip()}) -> {net.strip()}, the clock of {donor}')
    set_pin(pieces, cells, instance, 'CLK', net)


# ---- Main ----------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('output')
parser.add_argument('--no-reset', metavar='PORT', help='tie high the reset of the flop behind PORT')
parser.add_argument('--chains', help='chain file, for --swap and --cut')
parser.add_argument('--swap', nargs=3, type=int, metavar=('CHAIN', 'FIRST', 'SECOND'))
parser.add_argument('--cut', nargs=2, type=int, metavar=('CHAIN', 'POSITION'))
parser.add_argument('--clock', nargs=3, type=int, metavar=('CHAIN', 'POSITION', 'OTHER'),
                    help="clock a scan flop from the first flop of chain OTHER")
arguments = parser.parse_args()

pieces, cells, aliases = read_netlist(arguments.netlist)
if arguments.no_reset:
    drop_reset(pieces, cells, aliases, arguments.no_reset)
elif arguments.swap or arguments.cut or arguments.clock:
    if not arguments.chains:
        fail('--swap, --cut and --clock need --chains')
    if arguments.swap:
        chain, first, second = arguments.swap
        swap_inputs(pieces, cells, read_chain(arguments.chains, chain), first, second)
    elif arguments.cut:
        chain, position = arguments.cut
        cut_link(pieces, cells, read_chain(arguments.chains, chain), position)
    else:
        chain, position, other = arguments.clock
        move_clock(pieces, cells, read_chain(arguments.chains, chain), position,
                   read_chain(arguments.chains, other))
else:
    fail('no fault given')
with open(arguments.output, 'w') as handle:
    handle.write(';'.join(pieces))
