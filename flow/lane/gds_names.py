# Gives the lane's via cells names of their own in its GDS, in place.
#
# The top's GDS is written from its DEF, and the lanes' GDS is read into the
# same layout; cells of the same name are merged. The flow names a via cell
# after its layers and cut array (VIA_VIA45_1_2_58_58), so the top's own via
# of that name, with other enclosures, was drawn into the lanes' via: its
# 0.12 x 0.096 um M4 landing in every lane power stack gave 31,947 M4.W.3 and
# 16,194 M4.S.1 markers inside the lanes at the top's first sign-off, and the
# lane cell no longer matched the lane's own GDS. Standard cells keep their
# names: they are the same cells at both levels.
#
# klayout -zz -r flow/lane/gds_names.py -rd gds=<lane GDS> [-rd prefix=zfp_lane_]
import klayout.db as db

path = gds  # noqa: F821 (set by -rd)
try:
    tag = prefix  # noqa: F821
except NameError:
    tag = "zfp_lane_"

layout = db.Layout()
layout.read(path)
top = layout.top_cell()
if top is None or top.name != "zfp_lane":
    raise SystemExit(f"gds_names: {path} has no single top cell zfp_lane")

renamed = 0
kept = 0
for cell in layout.each_cell():
    name = cell.name
    if name.startswith("VIA_"):
        cell.name = tag + name
        renamed += 1
    elif name.startswith(tag + "VIA_"):
        kept += 1
names = [cell.name for cell in layout.each_cell()]
if len(names) != len(set(names)):
    raise SystemExit("gds_names: two cells would share a name")
if renamed:
    layout.write(path)
print(f"gds_names: {renamed} via cells renamed with '{tag}', {kept} already named so, in {path}")
