#!/usr/bin/env python3
"""The power grid and the routing blockages of two DEFs of one block are the same: every special
net has the same wires and vias, and the BLOCKAGES section is unchanged. Connections of cell pins
to the supplies may differ."""
import re, sys

def sections(path):
    text = open(path).read()
    nets = {}
    special = re.search(r'\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS', text, re.S)
    if not special:
        raise SystemExit('FAIL grid: %s has no SPECIALNETS section' % path)
    for entry in re.split(r'\n\s*- ', special.group(1))[1:]:
        name = entry.split()[0]
        shapes = []
        for part in re.split(r'\s(?=\+ (?:ROUTED|FIXED|COVER|SHIELD)\b|NEW\b)', entry):
            part = ' '.join(part.split())
            if part.startswith(('+ ROUTED', '+ FIXED', '+ COVER', '+ SHIELD', 'NEW')):
                shapes.append(part.rstrip(' ;'))
        nets[name] = sorted(shapes)
    blockages = re.search(r'\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES', text, re.S)
    return nets, ' '.join(blockages.group(1).split()) if blockages else ''

if len(sys.argv) != 3:
    raise SystemExit('usage: compare_special_nets.py RELEASED.def CHANGED.def')
released, released_blockages = sections(sys.argv[1])
changed, changed_blockages = sections(sys.argv[2])
problems = []
for name in sorted(set(released) | set(changed)):
    if name not in changed:
        problems.append('special net %s is gone' % name)
    elif name not in released:
        problems.append('special net %s is new' % name)
    elif released[name] != changed[name]:
        lost = len(set(released[name]) - set(changed[name]))
        added = len(set(changed[name]) - set(released[name]))
        problems.append('special net %s: %d shapes gone, %d new' % (name, lost, added))
if released_blockages != changed_blockages:
    problems.append('the BLOCKAGES section differs')
for name in sorted(released):
    print('grid: %s has %d shapes' % (name, len(released[name])))
for problem in problems:
    print('grid: ' + problem)
if not released:
    problems.append('no special net')
print('%s grid: %d special nets, blockages %s' % ('FAIL' if problems else 'PASS', len(released),
      'equal' if released_blockages == changed_blockages else 'differ'))
sys.exit(1 if problems else 0)
