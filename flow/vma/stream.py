# -----------------------------------------------------------------------------
# stream.py : vma GDS from the final DEF, without time stamps
# -----------------------------------------------------------------------------

import os
import sys

import pya

# The merge itself is ORFS's def2stream.py, read from the installed flow.
# Its stream writer stamps every library and cell with the time of the run
# (BGNLIB, BGNSTR), so the same DEF gave different bytes. The writer is
# wrapped to leave the time fields zero, before the module is loaded.
layout_write = pya.Layout.write


def write_undated(layout, file_name, *arguments):
    if arguments:
        raise RuntimeError("stream.py: unexpected writer options")
    options = pya.SaveLayoutOptions()
    options.set_format_from_filename(file_name)
    options.gds2_write_timestamps = False
    return layout_write(layout, file_name, options)


pya.Layout.write = write_undated

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
import def2stream

errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=tech_file,
    layer_map=layer_map,
    in_def=in_def,
    design_name=design_name,
    in_files=in_files,
    seal_file="",
    out_file=out_file,
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
)
sys.exit(errors)
