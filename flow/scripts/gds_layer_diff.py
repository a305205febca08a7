import re
import time

import pya

# LAYER NAMES
# The kit's layer properties name each GDS layer and datatype.
names = {}
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", open(layer_properties).read()):
    match = re.match(r"(\d+)/(\d+)@", source)
    if match:
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:]) or name.strip()

# LAYOUTS
started = time.time()
layouts = {}
for key, path in (("base", base), ("eco", eco)):
    layout = pya.Layout()
    layout.read(path)
    layouts[key] = layout
dbu = layouts["base"].dbu
if layouts["eco"].dbu != dbu:
    raise RuntimeError("the two layouts differ in database unit")

# Cells other than the top's vias must be the same in both layouts, with the
# same instances, or the comparison below would miss their changes.
def placements(layout):
    result = []
    for inst in layout.top_cell().each_inst():
        if not inst.cell.name.startswith("VIA_"):
            result.append((inst.cell.name, str(inst.trans), inst.size()))
    return sorted(result)

if placements(layouts["base"]) != placements(layouts["eco"]):
    raise RuntimeError("the top's cell instances differ, so the change is not made in metal alone")

layers = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

# COMPARISON
# The top's own shapes and vias are compared first. Where they differ, the
# whole hierarchy is flattened within a micron of the difference and the two
# layouts compared there, so that a via enclosure inside a cell's own pin
# counts as no change to that mask.
def region(layout, index, box=None, vias_only=True):
    if index is None:
        return pya.Region()
    top = layout.top_cell()
    iterator = pya.RecursiveShapeIterator(layout, top, index, box) if box else \
        pya.RecursiveShapeIterator(layout, top, index)
    if vias_only:
        iterator.unselect_all_cells()
        iterator.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                   if cell.name.startswith("VIA_")])
    return pya.Region(iterator)

rows = []
for layer, datatype in sorted(layers):
    indexes = [layouts[key].find_layer(layer, datatype) for key in ("base", "eco")]
    local = [region(layouts[key], index) for key, index in zip(("base", "eco"), indexes)]
    candidates = (local[0] ^ local[1]).merged()
    added = removed = pya.Region()
    if not candidates.is_empty():
        window = candidates.sized(1000)
        full = []
        for key, index in zip(("base", "eco"), indexes):
            shapes = pya.Region()
            for box in window.each_merged():
                shapes += region(layouts[key], index, box.bbox(), vias_only=False)
            full.append(shapes.merged() & window)
        added = full[1] - full[0]
        removed = full[0] - full[1]
    rows.append((layer, datatype, names.get((layer, datatype), "-"), added.is_empty() and removed.is_empty(),
                 added.area() * dbu * dbu, removed.area() * dbu * dbu, added.count(), removed.count()))

with open(report, "w") as file:
    file.write(f"base {base}\neco  {eco}\n")
    file.write(f"{'layer':>9} {'name':<18} {'result':<9} {'added_um2':>11} {'removed_um2':>11} "
               f"{'added':>6} {'removed':>7}\n")
    for layer, datatype, name, same, added, removed, added_count, removed_count in rows:
        file.write(f"{layer:>5}/{datatype:<3} {name:<18} {'same' if same else 'CHANGED':<9} {added:>11.4f} "
                   f"{removed:>11.4f} {added_count:>6} {removed_count:>7}\n")
    changed = [name for layer, datatype, name, same, *rest in rows if not same]
    file.write(f"changed layers: {' '.join(changed) if changed else 'none'}\n")
print(f"compared {len(rows)} layers in {time.time() - started:.0f} s")
