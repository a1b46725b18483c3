#!/usr/bin/env python3
# ============================================================================
# state_equal.py : assert that both designs hold equal registers
# ============================================================================
#
# Every register of u_original is compared with the register of the same
# name in u_mutant. The elaborator names each register cell after the
# signal it drives, so the pairs follow from the names.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
parser.add_argument('--skip', action='append', default=[], help='register left out, by its name in a design')
arguments = parser.parse_args()

text = open(arguments.source).read()
cell_pattern = re.compile(r'(?ms)^  cell (\$\S*dff\S*) \$driver\$u_(original|mutant)\.(\S+)\n(.*?)^  end\n')
registers = {}
for match in cell_pattern.finditer(text):
    q = re.search(r'^    connect \\Q (.+)$', match.group(4), re.M).group(1)
    width = int(re.search(r'^    parameter \\WIDTH (\d+)$', match.group(4), re.M).group(1))
    registers[(match.group(2), match.group(3))] = (q, width)

names = sorted(name for design, name in registers if design == 'original' and name not in arguments.skip)
missing = [name for name in names if ('mutant', name) not in registers]
if missing or not names:
    sys.exit(f'registers without a partner in u_mutant: {missing}' if missing else 'no registers found')

cells = []
for index, name in enumerate(names):
    original, width = registers[('original', name)]
    mutant, _ = registers[('mutant', name)]
    equal = f'$state_equal${index}'
    cells.append(f'  wire {equal}\n'
                 f'  cell $eq {equal}$compare\n'
                 f'    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {width}\n'
                 f'    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n'
                 f'    connect \\A {original}\n    connect \\B {mutant}\n    connect \\Y {equal}\n  end\n'
                 f'  cell $assert {equal}$assert\n'
                 f'    connect \\A {equal}\n    connect \\EN 1\'1\n  end\n')

position = text.rindex('\nend\n')
text = text[:position + 1] + ''.join(cells) + text[position + 1:]
open(arguments.target, 'w').write(text)
print(f'{len(names)} registers compared')
