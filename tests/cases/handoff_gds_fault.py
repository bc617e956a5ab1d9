# A GDS of the block 0.54 um narrower than its LEF, with the SRAMs as empty cells, for the GDS read-back

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("gardon_bde")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(0, 0, 234.09 - 0.54, 156.06))
for name, x in (("fakeram_256x64", 10), ("fakeregfile_128x64", 100)):
    cell = layout.create_cell(name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 10)))
layout.write(sys.argv[1])
