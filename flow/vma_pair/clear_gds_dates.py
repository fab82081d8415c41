#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clear_gds_dates.py : rewrite a GDS without its date records
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as kdb

# The stream writer stamps the library and every structure with the time of
# writing. Written again with zero dates, a repeated run gives the same bytes.
path = sys.argv[1]
layout = kdb.Layout()
layout.read(path)

options = kdb.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False

temporary = path + ".undated"
layout.write(temporary, options)
os.replace(temporary, path)
print(f"{path}: {layout.cells()} cells written without dates")
