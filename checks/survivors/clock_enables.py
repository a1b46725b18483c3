#!/usr/bin/env python3
# ============================================================================
# clock_enables.py : flip-flops of each clock onto the step clock
# ============================================================================
#
# A proof steps one clock. Every flip-flop of a design clock, or of a clock
# gate on it, is moved onto that step clock with an enable: the clock's tick
# input, and for a gated clock the latch input of the gate as well. A clock
# gate is a latch open while its clock is low, ANDed with the clock, so the
# flip-flop behind it loads at a rising edge exactly when the latch input was
# high before that edge. The script stops on any latch, gate or flip-flop
# that does not take this form.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
parser.add_argument('--step', required=True, help='net of the step clock')
parser.add_argument('--clock', action='append', default=[], required=True,
                    help='NET or NET=TICK: a design clock and the input that gives its edges')
arguments = parser.parse_args()

text = open(arguments.source).read()
ticks = {}
for item in arguments.clock:
    net, _, tick = item.partition('=')
    ticks[net] = tick or None

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

cell_pattern = re.compile(r'(?ms)^(  (?:attribute [^\n]*\n  )*)cell (\S+) (\S+)\n(.*?)^  end\n')
cells = []
for match in cell_pattern.finditer(text):
    ports = dict(re.findall(r'^    connect \\(\S+) (.+)$', match.group(4), re.M))
    parameters = dict(re.findall(r'^    parameter \\(\S+) (.+)$', match.group(4), re.M))
    cells.append((match, match.group(2), match.group(3), ports, parameters))

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

latch_input = {}
for match, kind, name, ports, parameters in cells:
    if kind == '$dlatch':
        if ports['EN'] not in ticks or parameters['EN_POLARITY'] != '0' or parameters['WIDTH'] != '1':
            sys.exit(f'latch {name} is not the latch of a clock gate')
        latch_input[ports['Q']] = (ports['EN'], ports['D'])

gated = {}
for match, kind, name, ports, parameters in cells:
    if kind in ('$logic_and', '$and') and {ports.get('A'), ports.get('B')} & set(latch_input):
        latch = ports['B'] if ports['B'] in latch_input else ports['A']
        other = ports['A'] if latch == ports['B'] else ports['B']
        clock, enable = latch_input[latch]
        if other != clock:
            sys.exit(f'gate {name} does not take the clock of its latch')
        gated[ports['Y']] = (clock, enable)
if len(gated) != len(latch_input):
    sys.exit(f'{len(latch_input)} gate latches but {len(gated)} gated clocks')

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

flip_flops = ('$dff', '$adff', '$aldff', '$dffe', '$adffe', '$aldffe')
pieces = []
added = []
last = 0
moved = 0
for match, kind, name, ports, parameters in cells:
    clock = ports.get('CLK')
    if clock is None or kind == '$dlatch' or clock == arguments.step:
        continue
    if kind not in flip_flops or parameters.get('CLK_POLARITY') != '1':
        sys.exit(f'{kind} {name} on {clock} is not handled')
    if clock in ticks:
        terms = [ticks[clock]]
    elif clock in gated:
        terms = [ticks[gated[clock][0]], gated[clock][1]]
    else:
        sys.exit(f'{kind} {name} is on {clock}, which is neither a listed clock nor a gate on one')
    if kind.endswith('e'):
        polarity = parameters.get('EN_POLARITY', '1')
        terms.append(ports['EN'] if polarity == '1' else None)
        if polarity != '1':
            sys.exit(f'{kind} {name} has an active-low enable')
    terms = [term for term in terms if term]

    # One term is the enable itself, more are joined by AND cells.
    enable = terms[0] if terms else "1'1"
    for term in terms[1:]:
        joined = f'$clock_enable${len(added)}'
        added.append(f'  wire {joined}\n  cell $and {joined}$cell\n'
                     f'    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n'
                     f'    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n'
                     f'    connect \\A {enable}\n    connect \\B {term}\n    connect \\Y {joined}\n  end\n')
        enable = joined

    body = match.group(4).replace(f'    connect \\CLK {clock}\n', f'    connect \\CLK {arguments.step}\n')
    if kind.endswith('e'):
        body = re.sub(r'^    connect \\EN .*$', f'    connect \\EN {enable}', body, flags=re.M)
        new_kind = kind
    else:
        body = f'    parameter \\EN_POLARITY 1\n{body}    connect \\EN {enable}\n'
        new_kind = kind + 'e'
    pieces.append(text[last:match.start()])
    pieces.append(f'{match.group(1)}cell {new_kind} {name}\n{body}  end\n')
    last = match.end()
    moved += 1
pieces.append(text[last:])
result = ''.join(pieces)

# The design is flat. Its wires must be declared ahead of their first use,
# so they go after the module line and the new cells before its end.
modules = re.findall(r'^module (\S+)$', result, re.M)
if len(modules) != 1:
    sys.exit(f'the design holds {len(modules)} modules, not one flat module')
wires = ''.join(f'  wire {cell.split()[1]}\n' for cell in added)
cells = ''.join(cell.split('\n', 1)[1] for cell in added)
header_end = result.index('\n', result.index(f'module {modules[0]}\n')) + 1
result = result[:header_end] + wires + result[header_end:]
position = result.rindex('\nend\n')
result = result[:position + 1] + cells + result[position + 1:]
open(arguments.target, 'w').write(result)
print(f'{len(gated)} clock gates, {moved} flip-flops moved to {arguments.step}')
