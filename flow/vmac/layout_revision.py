#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_revision.py : the derivative named in the GDS and the views
# -----------------------------------------------------------------------------
"""Usage: as flow/vma_1_3/layout_revision.py, whose edits this script makes
with the derivative's names: the GDS library vmac_layout_1_4, and a comment
naming vmac in the LEF, the netlist, the constraints, each Liberty model and
the spare-cell map. The cell stays vma, as the bench and the row instantiate
it."""

import importlib.util
from pathlib import Path

source = Path(__file__).resolve().parents[1] / "vma_1_3" / "layout_revision.py"
spec = importlib.util.spec_from_file_location("layout_revision_1_3", source)
revision = importlib.util.module_from_spec(spec)
spec.loader.exec_module(revision)

revision.REVISION = "1.4"
revision.LIBNAME = "vmac_layout_1_4"
revision.TEXT = ("vmac, the compact derivative of vma (release 1.4): the release 1.3 function and pins "
                 "on a smaller outline; cell name vma; INFO.METAL_REV reads 1")

if __name__ == "__main__":
    revision.main()
