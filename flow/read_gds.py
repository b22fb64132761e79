# ============================================================================
# read_gds.py  KLayout read-back of the streamed GDS
# ============================================================================

import re
import sys

import klayout.db as db

gds_path, lyt_path, def_path, design = sys.argv[1:5]
failures = []

# Die outline and cell counts from the final DEF
kinds = {"fill": "FILLER", "taps": "TAPCELL", "macros": "fakeram"}
placed = dict.fromkeys(kinds, 0)
with open(def_path) as handle:
    for line in handle:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            def_units = int(units.group(1))
        area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if area:
            die = [int(value) / def_units for value in area.groups()]
        component = re.match(r"\s*- \S+ (\S+)", line)
        if component:
            for kind, prefix in kinds.items():
                if component.group(1).startswith(prefix):
                    placed[kind] += 1
        if line.startswith("END COMPONENTS"):
            break

# The kit's layer map, as the technology file hands it to the DEF reader
with open(lyt_path) as handle:
    technology = handle.read()
mapped = set()
for entry in re.findall(r"'[^':]+ : (\d+)/(\d+)'", technology):
    mapped.add((int(entry[0]), int(entry[1])))

layout = db.Layout()
layout.read(gds_path)
top = layout.cell(design)
if top is None:
    sys.exit(f"read_gds: no cell {design} in {gds_path}")

# ----------------------------------------------------------------------------
# Outline and layers
# ----------------------------------------------------------------------------
box = top.dbbox()
if abs(box.left - die[0]) > 0.001 or abs(box.bottom - die[1]) > 0.001 \
        or abs(box.right - die[2]) > 0.001 or abs(box.top - die[3]) > 0.001:
    failures.append(f"top cell spans {box}, die is {die}")

# Shapes that the DEF brought in, wires and vias, must be on layers of the
# kit's map. Cell layouts come from the kit's own GDS and keep its layers.
used = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        continue
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
unmapped = sorted(pair for pair in used if pair not in mapped)
routing = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)}

# ----------------------------------------------------------------------------
# Fill, taps and macros against the DEF
# ----------------------------------------------------------------------------
counts = dict.fromkeys(kinds, 0)
total = 0
for instance in top.each_inst():
    total += 1
    for kind, prefix in kinds.items():
        if instance.cell.name.startswith(prefix):
            counts[kind] += 1

print(f"read_gds: {gds_path}")
print(f"  outline      {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
print(f"  wire layers  {len(used)} in use, {len(unmapped)} outside the kit's map")
print(f"  instances    {total}, " + ", ".join(f"{kind} {counts[kind]}" for kind in kinds))

if missing := sorted(routing - used):
    failures.append(f"no shapes on layers {missing}")
if unmapped:
    failures.append(f"layers outside the kit's map: {unmapped}")
for kind in kinds:
    if counts[kind] == 0 or counts[kind] != placed[kind]:
        failures.append(f"{counts[kind]} {kind} instances, {placed[kind]} in the DEF")

for failure in failures:
    print(f"read_gds: {failure}")
if failures:
    sys.exit(f"read_gds: GDS read-back failed: {len(failures)} finding(s)")
print("read_gds: GDS read back")
