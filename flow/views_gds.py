# GDS read-back

import pya

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
print(f"views_gds: {len(tops)} top cells, {layout.cells()} cells, dbu {layout.dbu} um")
for top in tops:
    box = top.dbbox()
    print(f"views_gds: top {top.name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
