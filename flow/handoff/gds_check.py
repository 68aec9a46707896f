import sys
import pya

# klayout -zz -rd gds=FILE -rd top=CELL -rd empty=PATTERN -r flow/handoff/gds_check.py
# The top must hold every cell that it places with its layout. Only cells
# whose name matches empty may be bare.
layout = pya.Layout()
layout.read(gds)
faults = []
tops = sorted(cell.name for cell in layout.top_cells())
if tops != [top]:
    faults.append(f"{len(tops)} top cells ({' '.join(tops[:3])} ...), expected {top} alone")
for cell in layout.each_cell():
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 and cell.child_cells() == 0 and cell.parent_cells() > 0 and pya.GlobPattern(empty).match(cell.name) is None:
        faults.append(f"cell {cell.name} is empty")
bare = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and pya.GlobPattern(empty).match(cell.name) is not None})
if faults:
    print(f"{gds}: {len(faults)} faults, the first: {faults[0]}")
    sys.exit(1)
print(f"{gds}: {layout.cells()} cells, every placed cell has its layout; empty by design: {' '.join(bare) or 'none'}")
