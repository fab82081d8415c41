#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_dates.py : GDS copy with only its library dates changed
# -----------------------------------------------------------------------------
"""Usage: tests/cases/gds_dates.py SOURCE.gds OUTPUT.gds"""

import os
import shutil
import struct
import sys

BGNLIB = 0x0102

source, output = sys.argv[1:3]
if os.path.lexists(output):
    sys.exit(f"gds_dates: {output} exists")

with open(source, "rb") as handle:
    head = bytearray(handle.read(4096))

# Records up to the library's begin, which carries two dates of six 16-bit
# fields (modified, accessed)
position = 0
while position + 4 <= len(head):
    length, kind = struct.unpack(">HH", head[position:position + 4])
    if kind == BGNLIB and length == 28:
        break
    if length < 4:
        sys.exit(f"gds_dates: {source} has a record of {length} bytes at {position}")
    position += length
else:
    sys.exit(f"gds_dates: no library begin in the first 4096 bytes of {source}")

dates = list(struct.unpack(">12h", head[position + 4:position + 28]))
changed = [dates[0] - 1] + dates[1:6] + [dates[6] - 1] + dates[7:12]
head[position + 4:position + 28] = struct.pack(">12h", *changed)

with open(source, "rb") as reader, open(output, "wb") as writer:
    reader.seek(len(head))
    writer.write(head)
    shutil.copyfileobj(reader, writer, 1 << 20)
print(f"gds_dates: library dates {dates[:6]} -> {changed[:6]} in {output}")
