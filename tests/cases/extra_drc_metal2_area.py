"""Bad input of the extra-rules DRC stand-in: a Metal2 island of 0.04 um2.

The kit's extra rules ask at least 0.144 um2 of Metal2 (rule M2.d), which
the main rules don't check. Writes the GDS named on the command line, with
top cell 'extra_drc_case'.

Usage: $PYTHON_EXE tests/cases/extra_drc_metal2_area.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("extra_drc_case")
metal2 = layout.layer(10, 0)
# 0.2 um square, the Metal2 width rule's minimum, well under the area rule
top.shapes(metal2).insert(db.Box(0, 0, 200, 200))
layout.write(sys.argv[1])
