#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_revision.py : revision 1.3.1 named in the GDS and the views
# -----------------------------------------------------------------------------
"""Usage: as flow/vma_1_3/layout_revision.py, whose edits this script makes
with the names of revision 1.3.1: the GDS library vma_layout_1_3_1, and a
comment naming the revision in the LEF, the netlist, the constraints, each
Liberty model and the spare-cell map."""

import importlib.util
from pathlib import Path

source = Path(__file__).resolve().parents[1] / "vma_1_3" / "layout_revision.py"
spec = importlib.util.spec_from_file_location("layout_revision_1_3", source)
revision = importlib.util.module_from_spec(spec)
spec.loader.exec_module(revision)

revision.REVISION = "1.3.1"
revision.LIBNAME = "vma_layout_1_3_1"
revision.TEXT = ("vma layout revision 1.3.1 (release 1.3.1), the release 1.3 layout with the register "
                 "bridge's held request taken off the APB reset in metal; INFO.METAL_REV reads 1")

if __name__ == "__main__":
    revision.main()
