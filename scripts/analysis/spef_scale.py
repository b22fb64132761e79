#!/usr/bin/env python3
"""What-if copy of a SPEF (analysis only, never a flow input).

    spef_scale.py SRC DST NAMES R_SCALE C_SCALE

Copies SRC to DST with every resistance and ground capacitance of the nets
named in NAMES (one a line) scaled by R_SCALE and C_SCALE, to judge how
much of a net's slew its wire resistance makes before a layout change is
routed. Coupling capacitances are left as they are. Prints the number of
nets scaled; the named nets must all be found, or it exits with status 1.
"""
import re, sys
src, dst, names_file, r_scale, c_scale = sys.argv[1:6]
r_scale = float(r_scale); c_scale = float(c_scale)
wanted = set(l.strip().replace('\\', '') for l in open(names_file) if l.strip())
name_map = {}
out = open(dst, 'w')
section = None
in_net = False
hit = 0
with open(src) as f:
    for line in f:
        s = line.strip()
        if s.startswith('*NAME_MAP'):
            section = 'map'
        elif section == 'map' and s.startswith('*') and not re.match(r'^\*\d+\s', s):
            section = None
        if section == 'map':
            m = re.match(r'^(\*\d+)\s+(\S+)', s)
            if m:
                name_map[m.group(1)] = m.group(2).replace('\\', '')
            out.write(line); continue
        if s.startswith('*D_NET'):
            parts = s.split()
            name = name_map.get(parts[1], parts[1]).replace('\\', '')
            in_net = name in wanted
            if in_net:
                hit += 1
                parts[2] = '%g' % (float(parts[2]) * c_scale)
                line = ' '.join(parts) + '\n'
            sub = None
        elif s.startswith('*END'):
            in_net = False
        elif in_net and s in ('*CAP', '*RES', '*CONN'):
            sub = s
        elif in_net and sub == '*RES':
            p = s.split()
            if len(p) == 4:
                p[3] = '%g' % (float(p[3]) * r_scale); line = ' '.join(p) + '\n'
        elif in_net and sub == '*CAP':
            p = s.split()
            if len(p) == 3:
                p[2] = '%g' % (float(p[2]) * c_scale); line = ' '.join(p) + '\n'
        out.write(line)
print('scaled nets', hit, 'of', len(wanted))
if hit != len(wanted):
    sys.exit(1)
