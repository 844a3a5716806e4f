# Layer-by-layer XOR of two GDS files of the macro, for the mask list of a metal-only change.
# klayout -zz -r eco/mask_list.py -rd before=A.gds -rd after=B.gds -rd out=REPORT
#   [-rd allowed=Metal1,Via1,...] [-rd move_one=1]
# Fails when a layer outside the allowed ones differs. move_one=1 moves one cell instance of the
# second file by one placement site, which the check must report as a front-end difference.

import sys

import klayout.db as db

NAMES = {
    (8, 0): "Metal1", (8, 2): "Metal1 pin", (8, 22): "Metal1 fill", (8, 25): "Metal1 text",
    (19, 0): "Via1", (10, 0): "Metal2", (10, 2): "Metal2 pin", (10, 22): "Metal2 fill", (10, 25): "Metal2 text",
    (29, 0): "Via2", (30, 0): "Metal3", (30, 2): "Metal3 pin", (30, 22): "Metal3 fill", (30, 25): "Metal3 text",
    (49, 0): "Via3", (50, 0): "Metal4", (50, 2): "Metal4 pin", (50, 22): "Metal4 fill", (50, 25): "Metal4 text",
    (66, 0): "Via4", (67, 0): "Metal5", (67, 2): "Metal5 pin", (67, 22): "Metal5 fill", (67, 25): "Metal5 text",
    (125, 0): "TopVia1", (126, 0): "TopMetal1", (126, 2): "TopMetal1 pin", (126, 22): "TopMetal1 fill",
    (126, 25): "TopMetal1 text", (133, 0): "TopVia2", (134, 0): "TopMetal2", (134, 22): "TopMetal2 fill",
    (1, 0): "Activ", (1, 22): "Activ fill", (5, 0): "GatPoly", (5, 22): "GatPoly fill", (6, 0): "Cont",
    (7, 0): "nSD", (14, 0): "pSD", (31, 0): "NWell", (46, 0): "PWell", (189, 0): "prBoundary",
}


def variable(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"mask_list: -rd {name}= is missing")
    return value


before_path = variable("before")
after_path = variable("after")
out_path = variable("out")
allowed_text = globals().get("allowed") or "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5"
allowed = set(allowed_text.split(","))

layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

if globals().get("move_one") == "1":
    top = layouts[1].top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "antenna", "tie")):
            step = int(round(0.48 / layouts[1].dbu))
            instance.transform(db.Trans(step, 0))
            print(f"mask_list: moved one instance of {instance.cell.name} by 0.48 um")
            break

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# hierarchical, so that the cells' contents are compared once
store = db.DeepShapeStore()
lines = []
changed = []
failed = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(key[0], key[1])
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    name = NAMES.get(key, f"layer {key[0]}/{key[1]}")
    base = name.split(" ")[0]
    if difference.is_empty():
        lines.append(f"{key[0]}/{key[1]} {name}: same")
        continue
    area = difference.area() * layouts[0].dbu ** 2
    verdict = "changed" if base in allowed else "changed, not allowed"
    lines.append(f"{key[0]}/{key[1]} {name}: {verdict}, {area:.1f} um2 of XOR")
    changed.append(name)
    if base not in allowed:
        failed.append(name)

with open(out_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    print(f"mask-list: FAIL, {', '.join(failed)} changed")
    sys.exit(1)
print(f"mask-list: PASS, changed: {', '.join(changed) or 'nothing'}")
