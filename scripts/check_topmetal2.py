import sys

import klayout.db as db

# every datatype of the kit's TopMetal2 layer (drawing, pin, fill, obstruction, label)
TOPMETAL2 = 134

if len(sys.argv) != 2:
    print("FAIL check_topmetal2: usage check_topmetal2.py GDS")
    sys.exit(1)

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    print(f"FAIL check_topmetal2: cannot read {sys.argv[1]}: {error}")
    sys.exit(1)

top = layout.top_cell()
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    shapes += sum(1 for _ in top.begin_shapes_rec(index))

if shapes:
    print(f"FAIL check_topmetal2: {shapes} shapes on TopMetal2 in {top.name}")
    sys.exit(1)
print(f"PASS check_topmetal2: no shape on TopMetal2 in {top.name}")
