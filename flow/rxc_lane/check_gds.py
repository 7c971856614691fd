# run as: klayout -zz -rd gds=FILE -rd top=CELL -r check_gds.py
import sys

import pya

# A DEF streamed with LEF paths that do not resolve keeps its wires and the
# grid's own vias but loses the signal vias of the technology LEF, with
# warnings only. Each of them must be placed under the top cell with shapes.
# The grid's vias are named after the same layers with a size appended,
# so the names must match whole.
signal_vias = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56"]
metal_layers = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0)}

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top_cell = layout.cell(top)  # noqa: F821
problems = []
if top_cell is None:
    problems.append(f"no cell {top}")  # noqa: F821
else:
    children = [layout.cell(index) for index in top_cell.each_child_cell()]
    for via in signal_vias:
        cells = [cell for cell in children if cell.name in (via, f"VIA_{via}") and not cell.is_empty()]
        if not cells:
            problems.append(f"no {via} under {top_cell.name}")
    for name, (layer, datatype) in metal_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None or top_cell.bbox(index).empty():
            problems.append(f"no {name} shapes under {top_cell.name}")
    empty = [cell.name for cell in children if cell.is_empty()]
    if empty:
        problems.append(f"{len(empty)} empty cells, first {empty[:5]}")

if problems:
    for problem in problems:
        print(f"check_gds: {problem}")
    sys.exit(1)
print(f"check_gds: {top_cell.name} holds {', '.join(signal_vias)} and shapes on {', '.join(metal_layers)}, no empty cell")
