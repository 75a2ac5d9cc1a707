import sys

import klayout.db as kdb

# One M7 wire and one M8 wire above it, on the kit's GDS numbers 70 and 80.
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("iport")
top.shapes(layout.layer(70, 0)).insert(kdb.DBox(0, 0, 10, 0.5))
top.shapes(layout.layer(80, 0)).insert(kdb.DBox(0, 2, 10, 2.5))
layout.write(sys.argv[1])
