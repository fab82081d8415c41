#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_revision.py : the layout revision named in the GDS and the views
# -----------------------------------------------------------------------------
"""Usage:
  layout_revision.py gds IN.gds OUT.gds
  layout_revision.py views DIR
  layout_revision.py spare-map FILE

INFO.METAL_REV names the function, which release 1.3 shares with release
1.2.1, so the layout revision is named in the files that a chip team reads
(interface specification, section 4.1):

- the GDS: its library name (the LIBNAME record) becomes vma_layout_1_3; the
  top cell stays vma and no shape changes;
- the LEF, the netlist and the constraints: a comment line at the top;
- each Liberty model: the library's comment attribute, which the writer
  leaves empty;
- the spare-cell map: a comment line after its header.

The pin map is left as written, since it must equal that of release 1.2.1
row for row. Each edit must find its place exactly once, else the script
stops with exit status 1 and writes nothing more."""

import re
import struct
import sys
from pathlib import Path

REVISION = "1.3"
LIBNAME = "vma_layout_1_3"
TEXT = (f"vma layout revision {REVISION} (release {REVISION}), the release 1.2.1 function "
        "laid out anew; INFO.METAL_REV reads 1")

# GDSII record types: HEADER 0x00, BGNLIB 0x01, LIBNAME 0x02; data type 0x06
# is an ASCII string, padded with a NUL to an even length.
LIBNAME_RECORD = 0x0206


def stop(message):
    print(f"layout_revision: {message}")
    sys.exit(1)


def name_gds(source, target):
    data = Path(source).read_bytes()
    position = 0
    found = []
    # The library name comes before the first structure, so only the
    # records up to the first BGNSTR (0x0502) are read.
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            stop(f"{source}: record of {length} bytes at offset {position}")
        if kind == LIBNAME_RECORD:
            found.append((position, length))
        if kind == 0x0502:
            break
        position += length
    if len(found) != 1:
        stop(f"{source}: {len(found)} LIBNAME records ahead of the first structure, not 1")
    start, length = found[0]
    name = LIBNAME.encode("ascii")
    if len(name) % 2:
        name += b"\0"
    record = struct.pack(">HH", 4 + len(name), LIBNAME_RECORD) + name
    Path(target).write_bytes(data[:start] + record + data[start + length:])
    old = data[start + 4:start + length].rstrip(b"\0").decode("ascii", "replace")
    print(f"layout_revision: {target}: library {old} renamed {LIBNAME}")


def replace_once(path, pattern, replacement, flags=0):
    text = path.read_text()
    new, count = re.subn(pattern, replacement, text, count=0, flags=flags)
    if count != 1:
        stop(f"{path}: {count} places for the revision, not 1")
    path.write_text(new)
    print(f"layout_revision: {path} names layout revision {REVISION}")


def name_views(folder):
    folder = Path(folder)
    libs = sorted(folder.glob("vma*.lib"))
    if len(libs) != 6:
        stop(f"{folder}: {len(libs)} Liberty models, not 6")
    for lib in libs:
        replace_once(lib, r'^(  comment\s*:\s*)"";$', lambda m: f'{m.group(1)}"{TEXT}";', re.M)
    replace_once(folder / "vma.lef", r"\A(VERSION )", f"# {TEXT}\n\\1")
    replace_once(folder / "vma.v", r"\A", f"// {TEXT}\n")
    for sdc in ("vma_func.sdc", "vma_shift.sdc"):
        replace_once(folder / sdc, r"\A(# -+\n# vma_\w+\.sdc : .*\n# -+\n)", f"\\1# {TEXT}\n")


def name_spare_map(path):
    replace_once(Path(path), r"\A(# vma_spare_map\.txt : .*\n)", f"\\1# {TEXT}\n")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["gds"] and len(arguments) == 3:
        name_gds(arguments[1], arguments[2])
    elif arguments[:1] == ["views"] and len(arguments) == 2:
        name_views(arguments[1])
    elif arguments[:1] == ["spare-map"] and len(arguments) == 2:
        name_spare_map(arguments[1])
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main()
