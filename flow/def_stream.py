#!/usr/bin/env python3
"""Copy of the final DEF for the GDS stream, with short end segments split off.

The detailed router of an ECO round can end a wire in a segment a few nm long
with an explicit end extension, such as
M3 ... VIA23 ( 39900 * ) ( 39897 * 0 ). The database draws every segment of a
wire as its own rectangle, extended by half the width at both ends unless an
extension is given, so the wire reaches 39891. KLayout's DEF reader, which
otherwise also writes one straight path for each segment, joins a short end
segment to the one before ("Joining path ... short-edged begin or end
segments") into one path that ends at 39897 with no extension. On run 12
with the size ECO, sign-off's lvs then found 9 wires and vias of the
database missing from the GDS, at the places of those 12 warnings.

Each segment that begins or ends in a point with an explicit extension is
started as a path of its own at the point before it:
( 39900 * ) NEW M2 ( 39900 39303 ) ( 39897 * 0 ). The reader then writes
the same straight paths as for every other segment, each with the extensions
that the database gives it, and the vias stay where they were. Nothing else
is changed.

Usage: def_stream.py IN.def OUT.def
"""

import re
import sys

TOKEN = re.compile(r"\S+")
VIA = re.compile(r"^VIA(\d)(\d)$")


def split_stubs(statement):
    """Return the statement with short end segments split off, and the count."""
    tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(statement)]
    inserts = []
    layer = None
    points = []          # (x, y, explicit extension) of the current run
    i = 0
    while i < len(tokens):
        word = tokens[i][0]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and i + 1 < len(tokens):
            layer = tokens[i + 1][0]
            points = []
            i += 2
            continue
        if word == "RECT":
            # RECT ( dx1 dy1 dx2 dy2 ): a patch at the last point
            i += 7
            continue
        if word == "VIRTUAL":
            points = []
            i += 1
            continue
        if word == "(":
            close = i + 1
            while close < len(tokens) and tokens[close][0] != ")":
                close += 1
            fields = [t[0] for t in tokens[i + 1:close]]
            if len(fields) >= 2 and layer is not None:
                last = points[-1] if points else None
                x = last[0] if fields[0] == "*" and last else fields[0]
                y = last[1] if fields[1] == "*" and last else fields[1]
                if x != "*" and y != "*":
                    point = (int(x), int(y), len(fields) == 3)
                    split = (len(points) >= 2 and (point[2] or points[-1][2])) or \
                            (len(points) == 2 and points[0][2])
                    if split:
                        p1 = points[-1]
                        inserts.append((tokens[i][1], "NEW %s ( %d %d ) " % (layer, p1[0], p1[1])))
                        points = [(p1[0], p1[1], False)]
                    points.append(point)
            i = close + 1
            continue
        via = VIA.match(word)
        if via and layer is not None:
            lower, upper = "M" + via.group(1), "M" + via.group(2)
            layer = upper if layer == lower else lower
            points = [(points[-1][0], points[-1][1], False)] if points else []
            i += 1
            continue
        i += 1
    if not inserts:
        return statement, 0
    out = []
    previous = 0
    for offset, text in inserts:
        out.append(statement[previous:offset])
        out.append(text)
        previous = offset
    out.append(statement[previous:])
    return "".join(out), len(inserts)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_stream.py IN.def OUT.def")
    split = 0
    in_nets = False
    statement = []
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            if not in_nets:
                target.write(line)
                if re.match(r"^NETS\s+\d+\s*;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                if statement:
                    sys.exit("def_stream.py: statement without ';' before END NETS")
                in_nets = False
                target.write(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text, count = split_stubs("".join(statement))
                split += count
                target.write(text)
                statement = []
    if in_nets:
        sys.exit("def_stream.py: no END NETS")
    print("def_stream.py: %d short end segments split off" % split)


if __name__ == "__main__":
    main()
