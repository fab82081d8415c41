#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_build.py : SHA-256 comparison of build folders and manifest
# -----------------------------------------------------------------------------
"""Usage:
  compare_build.py compare [--level LEVEL]... BUILD BUILD
  compare_build.py check   [--level LEVEL]... --manifest FILE BUILD
  compare_build.py write   --manifest FILE --run NAME [--part PART] [--setting NAME=VALUE]... BUILD

BUILD is a folder holding vma/, vma_rev1/, vma_pair/ and flow_pair/ as
build/ does, vma_1_3/, vma_pair_1_3/ and flow_pair_1_3/ for release 1.3,
vma_1_3_1/, vma_pair_1_3_1/ and flow_pair_1_3_1/ for release 1.3.1, and
vmac/, vmac_pair/ and flow_pair_vmac/ for the compact derivative. The
manifest's base rows hold the release 1.2 layout (level vma). Its
fix rows hold the release 1.2.1 fix made on that layout and the row built on
the fixed macro (levels vma_rev1 and vma_pair). Its release_1_3 rows hold
the release 1.3 layout and the row built on it (levels vma_1_3 and
vma_pair_1_3), which read no output of the other levels. Its release_1_3_1
rows hold the metal fix made on the release 1.3 layout and the row built on
it (levels vma_1_3_1 and vma_pair_1_3_1), and its vmac rows the derivative
and its row (levels vmac and vmac_pair). write keeps the rows of the other
parts as they stand and takes the rows of the part it writes (PART, fix
unless given) from BUILD. The fix rows are written only from a build whose
base equals the base rows, and the release_1_3_1 rows only from one whose
release 1.3 layout equals the release_1_3 rows.
Exit status 0 when every file is the same, 1 on a difference, 2 when the
comparison could not be made."""

import argparse
import fnmatch
import glob
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST_GENERATOR = "scripts/compare_build.py"

# ---------------------------------------------------------------- flow outputs
# Outputs in the order the flow writes them, so that the first difference
# names the earliest stage that went astray. A file counts under the first
# pattern that matches it. The trailing wide patterns are optional and catch
# an output that the list does not name yet, or a stage's copy left behind by
# a run that stopped.
REQUIRED = True
OPTIONAL = False

VIEW_CORNERS = ["slow", "typ", "fast"]


def view_outputs(level, folder):
    return [(level, f"{folder}/views/vma.gds", REQUIRED)] + [
        (level, f"{folder}/views/{name}", REQUIRED)
        for corner in VIEW_CORNERS
        for name in (f"vma_{corner}.spef", f"vma_{corner}.lib", f"vma_shift_{corner}.lib")
    ] + [(level, f"{folder}/views/{name}", REQUIRED)
         for name in ("vma_func.sdc", "vma_shift.sdc", "vma.lef", "vma.v", "vma_pins.txt", "vma_spare_map.txt")]


def wide_outputs(level, folder):
    return [(level, f"{folder}/*.{kind}", OPTIONAL) for kind in ("odb", "def", "gds", "spef", "v", "sdc")]


def pair_outputs(level, build, scratch):
    return [
        (level, f"{scratch}/views/*", OPTIONAL),
        (level, f"{build}/1_synth.v", REQUIRED),
        (level, f"{build}/vma_ports.sv", REQUIRED),
        (level, f"{build}/2_floorplan.odb", REQUIRED),
        (level, f"{build}/3_pdn.odb", REQUIRED),
        (level, f"{build}/4_place.odb", REQUIRED),
        (level, f"{build}/5_cts.odb", REQUIRED),
        (level, f"{build}/6_route.odb", REQUIRED),
        (level, f"{scratch}/6_route.spef", REQUIRED),
        (level, f"{build}/6_hold_place.odb", REQUIRED),
        (level, f"{build}/6_hold.odb", REQUIRED),
        (level, f"{scratch}/6_hold.spef", REQUIRED),
        (level, f"{build}/6_final.odb", REQUIRED),
        (level, f"{build}/6_final.def", REQUIRED),
        (level, f"{build}/6_final.v", REQUIRED),
        (level, f"{scratch}/6_final.spef", REQUIRED),
        (level, f"{build}/6_final.gds", REQUIRED),
    ] + [(level, f"{build}/*.{kind}", OPTIONAL) for kind in ("odb", "def", "gds", "v", "sv")] + [
        (level, f"{scratch}/*.spef", OPTIONAL),
    ]


# Release 1.3 and the derivative each hold every stage in a folder named
# after the level, from synthesis to the views, and the row is built on
# those views in folders of its own. The stream of the final layout
# (6_stream.gds) is renamed to 6_final.gds with the layout revision as its
# library name.
def layout_outputs(level, pair_level, pair_scratch):
    return [(level, f"{level}/{name}", REQUIRED) for name in (
        "1_synth.v", "2_floorplan.odb", "3_scan.odb", "4_pdn.odb", "5_place.odb", "5_1_scan_chains.odb",
        "5_2_cts.odb", "5_2_cts.def", "5_3_grt.odb", "5_4_route.odb", "5_5_eco_before_*.spef",
        "5_5_eco_after_*.spef", "5_5_eco.odb", "5_6_eco_clock.odb", "5_7_eco_trim_*.spef", "5_7_eco_trim.odb",
        "6_final.odb", "6_final.def", "6_final.v", "6_final.sdc", "6_stream.gds", "6_final.gds")] \
        + view_outputs(level, level) + wide_outputs(level, level) + [
        (level, f"{level}/views/*", OPTIONAL),
    ] + pair_outputs(pair_level, pair_level, pair_scratch)


# The release 1.2 layout is built to its GDS and spare-cell map only, which
# the fix reads. Its views are no longer built, and views left in its folder
# by an earlier build are not compared.
OUTPUTS = [
    ("vma", "vma/1_synth.v", REQUIRED),
    ("vma", "vma/2_floorplan.odb", REQUIRED),
    ("vma", "vma/3_scan.odb", REQUIRED),
    ("vma", "vma/4_pdn.odb", REQUIRED),
    ("vma", "vma/5_place.odb", REQUIRED),
    ("vma", "vma/5_place.def", OPTIONAL),
    ("vma", "vma/5_1_scan_chains.odb", REQUIRED),
    ("vma", "vma/5_2_cts.odb", REQUIRED),
    ("vma", "vma/5_3_grt.odb", REQUIRED),
    ("vma", "vma/5_4_route.odb", REQUIRED),
    ("vma", "vma/5_5_eco_before_*.spef", REQUIRED),
    ("vma", "vma/5_5_eco_after_*.spef", REQUIRED),
    ("vma", "vma/5_5_eco.odb", REQUIRED),
    ("vma", "vma/5_6_eco_clock.odb", REQUIRED),
    ("vma", "vma/5_7_eco_trim_*.spef", REQUIRED),
    ("vma", "vma/5_7_eco_trim.odb", REQUIRED),
    ("vma", "vma/6_final.odb", REQUIRED),
    ("vma", "vma/6_final.def", REQUIRED),
    ("vma", "vma/6_final.v", REQUIRED),
    ("vma", "vma/6_final.sdc", REQUIRED),
    ("vma", "vma/6_final.gds", REQUIRED),
    ("vma", "vma/views/vma_spare_map.txt", REQUIRED),
] + wide_outputs("vma", "vma") + [
    ("vma_rev1", "vma_rev1/1_synth.v", REQUIRED),
    ("vma_rev1", "vma_rev1/6_final.odb", REQUIRED),
    ("vma_rev1", "vma_rev1/6_final.def", REQUIRED),
    ("vma_rev1", "vma_rev1/6_final.v", REQUIRED),
    ("vma_rev1", "vma_rev1/6_final.sdc", REQUIRED),
    ("vma_rev1", "vma_rev1/6_final.gds", REQUIRED),
] + view_outputs("vma_rev1", "vma_rev1") + wide_outputs("vma_rev1", "vma_rev1") + [
    ("vma_rev1", "vma_rev1/views/*", OPTIONAL),

    ("vma_pair", "flow_pair/views/*", OPTIONAL),
    ("vma_pair", "vma_pair/1_synth.v", REQUIRED),
    ("vma_pair", "vma_pair/vma_ports.sv", REQUIRED),
    ("vma_pair", "vma_pair/2_floorplan.odb", REQUIRED),
    ("vma_pair", "vma_pair/3_pdn.odb", REQUIRED),
    ("vma_pair", "vma_pair/4_place.odb", REQUIRED),
    ("vma_pair", "vma_pair/5_cts.odb", REQUIRED),
    ("vma_pair", "vma_pair/6_route.odb", REQUIRED),
    ("vma_pair", "flow_pair/6_route.spef", REQUIRED),
    ("vma_pair", "vma_pair/6_hold_place.odb", REQUIRED),
    ("vma_pair", "vma_pair/6_hold.odb", REQUIRED),
    ("vma_pair", "flow_pair/6_hold.spef", REQUIRED),
    ("vma_pair", "vma_pair/6_final.odb", REQUIRED),
    ("vma_pair", "vma_pair/6_final.def", REQUIRED),
    ("vma_pair", "vma_pair/6_final.v", REQUIRED),
    ("vma_pair", "flow_pair/6_final.spef", REQUIRED),
    ("vma_pair", "vma_pair/6_final.gds", REQUIRED),
    ("vma_pair", "vma_pair/*.odb", OPTIONAL),
    ("vma_pair", "vma_pair/*.def", OPTIONAL),
    ("vma_pair", "vma_pair/*.gds", OPTIONAL),
    ("vma_pair", "vma_pair/*.v", OPTIONAL),
    ("vma_pair", "vma_pair/*.sv", OPTIONAL),
    ("vma_pair", "flow_pair/*.spef", OPTIONAL),
] + layout_outputs("vma_1_3", "vma_pair_1_3", "flow_pair_1_3") + [
    ("vma_1_3_1", f"vma_1_3_1/{name}", REQUIRED) for name in (
        "1_synth.v", "6_final.odb", "6_final.def", "6_final.v", "6_final.sdc", "6_stream.gds", "6_final.gds")
] + view_outputs("vma_1_3_1", "vma_1_3_1") + wide_outputs("vma_1_3_1", "vma_1_3_1") + [
    ("vma_1_3_1", "vma_1_3_1/views/*", OPTIONAL),
] + pair_outputs("vma_pair_1_3_1", "vma_pair_1_3_1", "flow_pair_1_3_1") \
  + layout_outputs("vmac", "vmac_pair", "flow_pair_vmac")

# A comparison without --level takes the released levels; the derivative's
# are named outright until its rows are recorded.
LEVELS = ["vma", "vma_rev1", "vma_pair", "vma_1_3", "vma_pair_1_3", "vma_1_3_1", "vma_pair_1_3_1"]
ALL_LEVELS = LEVELS + ["vmac", "vmac_pair"]
LEVEL_FOLDERS = {"vma": ["vma"], "vma_rev1": ["vma_rev1"], "vma_pair": ["vma_pair", "flow_pair"],
                 "vma_1_3": ["vma_1_3"], "vma_pair_1_3": ["vma_pair_1_3", "flow_pair_1_3"],
                 "vma_1_3_1": ["vma_1_3_1"], "vma_pair_1_3_1": ["vma_pair_1_3_1", "flow_pair_1_3_1"],
                 "vmac": ["vmac"], "vmac_pair": ["vmac_pair", "flow_pair_vmac"]}

# Release 1.2 is the base, release 1.2.1 the fix with the row built on it,
# release 1.3 and the derivative each a layout of its own with its row, and
# release 1.3.1 a fix on release 1.3 with its row
PARTS = {"base": ["vma"], "fix": ["vma_rev1", "vma_pair"], "release_1_3": ["vma_1_3", "vma_pair_1_3"],
         "release_1_3_1": ["vma_1_3_1", "vma_pair_1_3_1"], "vmac": ["vmac", "vmac_pair"]}

# A fix's rows are written only from a build whose layout under the fix
# equals that layout's rows (the part that holds them, and its levels; a
# row built beside that layout is no input of the fix).
FIX_BASES = {"fix": ("base", ["vma"]), "release_1_3_1": ("release_1_3", ["vma_1_3"])}

# Logs, make's content stamps and a stamp being written are no output
NOT_OUTPUTS = ["*.log", "*.stamp", "*.new"]

STAMP_SETTING = re.compile(r"^[A-Z][A-Z0-9_]*=\S*$")
SHA256_LINE = re.compile(r"^[0-9a-f]{64}  \S")


class Unusable(Exception):
    pass


# ---------------------------------------------------------------- file lists

def selected_outputs(levels):
    return [(index, pattern, required) for index, (level, pattern, required) in enumerate(OUTPUTS) if level in levels]


def pattern_of(path, outputs):
    folder, name = os.path.split(path)
    for index, pattern, _ in outputs:
        pattern_folder, pattern_name = os.path.split(pattern)
        if folder == pattern_folder and fnmatch.fnmatchcase(name, pattern_name) \
                and not any(fnmatch.fnmatchcase(name, skip) for skip in NOT_OUTPUTS):
            return index
    return None


def build_files(build, outputs):
    found = {}
    for index, pattern, _ in outputs:
        for path in sorted(glob.glob(pattern, root_dir=build)):
            if path in found or os.path.isdir(os.path.join(build, path)):
                continue
            if not os.path.isfile(os.path.join(build, path)):
                raise Unusable(f"{build}/{path} is no readable file")
            if pattern_of(path, outputs) == index:
                found[path] = index
    return found


# A file that only a wide pattern matches is ordered after the last named
# output of its stage (5_2_cts.def after 5_2_cts.odb), so that it too is
# reported in flow order.
STAGE_ID = re.compile(r"^(\d+(?:_\d+)?)_[a-z]")


def flow_order(path, index):
    folder, name = os.path.split(path)
    stage = STAGE_ID.match(name)
    pattern_folder, pattern_name = os.path.split(OUTPUTS[index][1])
    if not stage or "*" not in pattern_name or pattern_name.startswith(stage.group(1) + "_"):
        return (index, 0, path)
    anchors = [each for each, (_, pattern, _) in enumerate(OUTPUTS)
               if os.path.dirname(pattern) == folder and "*" not in pattern
               and (STAGE_ID.match(os.path.basename(pattern)) or [None, None])[1] == stage.group(1)]
    return (anchors[-1], 1, path) if anchors else (index, 0, path)


def sha256_of(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        return digest.hexdigest(), os.path.getsize(path)
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")


def stamp_settings(build, levels):
    settings = {}
    for level in levels:
        for folder in LEVEL_FOLDERS[level]:
            for stamp in sorted(glob.glob(f"{folder}/**/*.stamp", root_dir=build, recursive=True)):
                if stamp.split("/")[1:2] == ["orfs"]:
                    continue
                try:
                    lines = Path(build, stamp).read_text().splitlines()
                except OSError as error:
                    raise Unusable(f"cannot read {build}/{stamp}: {error.strerror}")
                values = [line for line in lines if STAMP_SETTING.match(line)]
                if any(not SHA256_LINE.match(line) and line not in values for line in lines):
                    raise Unusable(f"unparsed line in {build}/{stamp}")
                if values:
                    settings[stamp] = " ".join(values)
    return settings


# ---------------------------------------------------------------- tools

def command_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120, stdin=subprocess.DEVNULL)
    except FileNotFoundError:
        raise Unusable(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Unusable(f"{' '.join(command)} did not finish in 120 s")
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        raise Unusable(f"{' '.join(command)} exited with {result.returncode} and printed no version")
    return lines[-1]


def tree_version(base, parts):
    try:
        commit = subprocess.run(["git", "-C", base, "rev-parse", "HEAD"], capture_output=True, text=True)
    except FileNotFoundError:
        commit = None
    if commit is not None and commit.returncode == 0:
        return "git " + commit.stdout.strip()

    # Neither tree is a git checkout here, nor does either carry a version
    # file, so the files that the flow reads are fingerprinted instead.
    digest = hashlib.sha256()
    count = 0
    for part in parts:
        top = Path(base, part)
        if not top.exists():
            raise Unusable(f"{top} is missing")
        paths = [top] if top.is_file() else sorted(path for path in top.rglob("*") if path.is_file())
        for path in paths:
            digest.update(f"{path.relative_to(base)}\0{sha256_of(path)[0]}\n".encode())
            count += 1
    return f"content sha256 {digest.hexdigest()} over {count} files"


def tool_versions():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise Unusable(f"{variable} is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    return [
        ("openroad", command_version(["openroad", "-version"])),
        ("yosys", command_version(["yosys", "-V"])),
        ("klayout", command_version(["klayout", "-v"])),
        ("sta", command_version(["sta", "-version"])),
        ("orfs", tree_version(os.environ["FLOW_HOME"], ["Makefile", "scripts", "util", "platforms/ihp-sg13g2"])),
        ("ihp-sg13g2", tree_version(kit, ["libs.ref/sg13g2_stdcell", "libs.ref/sg13g2_sram", "libs.tech"])),
    ]


def source_commit():
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise Unusable("the sources are not a git checkout")
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if changed.returncode != 0:
        raise Unusable("git status failed on the sources")
    return commit.stdout.strip() + (" with local changes" if changed.stdout.strip() else "")


# ---------------------------------------------------------------- manifest

HEADER_KINDS = ("run", "source", "levels")


def new_part():
    return {"header": {}, "settings": [], "stamps": {}, "files": {}}


def read_manifest(path):
    manifest = {"tools": {}, "parts": {part: new_part() for part in PARTS}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        kind = fields[0]
        if kind == "tool" and len(fields) >= 3:
            manifest["tools"][fields[1]] = line.split(None, 2)[2]
            continue
        if len(fields) < 3 or fields[1] not in PARTS:
            raise Unusable(f"{path}:{number}: unparsed line")
        part = manifest["parts"][fields[1]]
        if kind in HEADER_KINDS:
            part["header"][kind] = line.split(None, 2)[2]
        elif kind == "setting" and len(fields) == 3:
            part["settings"].append(fields[2])
        elif kind == "stamp" and len(fields) >= 4:
            part["stamps"][fields[2]] = line.split(None, 3)[3]
        elif kind == "file" and len(fields) == 5 and re.fullmatch(r"[0-9a-f]{64}", fields[3]) and fields[4].isdigit():
            part["files"][fields[2]] = (fields[3], int(fields[4]))
        else:
            raise Unusable(f"{path}:{number}: unparsed line")

    for name, part in manifest["parts"].items():
        if not any(part.values()):
            continue
        for kind in HEADER_KINDS:
            if kind not in part["header"]:
                raise Unusable(f"{path} has no {kind} line of the {name} rows")
        if part["header"]["levels"].split() != PARTS[name]:
            raise Unusable(f"{path} gives the {name} rows levels {part['header']['levels']}, "
                           f"not {' '.join(PARTS[name])}")
        if not part["files"]:
            raise Unusable(f"{path} lists no files of the {name} rows")
        folders = [folder for level in PARTS[name] for folder in LEVEL_FOLDERS[level]]
        for listed in list(part["files"]) + list(part["stamps"]):
            if listed.split("/")[0] not in folders:
                raise Unusable(f"{path} lists {listed} among the {name} rows")
    if not manifest["tools"] or not manifest["parts"]["base"]["files"]:
        raise Unusable(f"{path} lists no tools or no base files")
    return manifest


def recorded_levels(manifest):
    return [level for name, part in manifest["parts"].items() if part["files"] for level in PARTS[name]]


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1] for row in rows]


def manifest_text(manifest):
    parts = [(name, part) for name, part in manifest["parts"].items() if part["files"]]
    rule = "# " + "-" * 77
    lines = [rule, "# build_manifest.txt : checksums of the release build and its tools", rule,
             f"# Written by {MANIFEST_GENERATOR} (make build-manifest). A rebuild of the",
             "# release must give these bytes, which make check-build compares. The base",
             "# rows are the release 1.2 layout, on which the release 1.2.1 fix is made",
             "# (the fix rows). The release_1_3 rows are the release 1.3 layout and its",
             "# row. A new record writes the rows of one part and keeps the others.", ""]
    if manifest["parts"]["release_1_3_1"]["files"]:
        lines[-1:] = ["# The release_1_3_1 rows are the metal fix on the release 1.3 layout and the",
                      "# row built on it.", ""]
    if manifest["parts"]["vmac"]["files"]:
        lines[-1:] = ["# The vmac rows are the compact derivative and its row.", ""]
    lines += aligned([(kind, name, part["header"][kind]) for name, part in parts for kind in HEADER_KINDS]) + [""]
    lines += aligned([("tool", name, value) for name, value in manifest["tools"].items()]) + [""]
    settings = [("setting", name, value) for name, part in parts for value in part["settings"]]
    if settings:
        lines += aligned(settings) + [""]
    stamps = [("stamp", name, stamp, value) for name, part in parts for stamp, value in part["stamps"].items()]
    if stamps:
        lines += aligned(stamps) + [""]
    lines += aligned([("file", name, path, digest, str(size))
                      for name, part in parts for path, (digest, size) in part["files"].items()])
    return "\n".join(lines) + "\n"


# The fix rows are written only from a build whose base is the recorded
# release 1.2 build, so that the two sets of rows belong to one build. The
# release 1.3 rows read nothing of the base.
def write_manifest(arguments):
    build = arguments.build
    name = arguments.part
    manifest = read_manifest(arguments.manifest)
    if not os.path.isdir(build):
        raise Unusable(f"{build} is not a folder")
    if name in FIX_BASES:
        base, base_levels = FIX_BASES[name]
        print(f"compare_build: {base} rows of {build} against {arguments.manifest}, levels {' '.join(base_levels)}")
        same, differences, notes = manifest_comparison(manifest, build, base_levels)
        if report(same, differences, notes):
            print(f"compare_build: the {base} layout of {build} is not the recorded one, so no {name} rows are written")
            return 1

    levels = PARTS[name]
    outputs = selected_outputs(levels)
    found = build_files(build, outputs)
    missing = [pattern for _, pattern, required in outputs if required and pattern_of_any(pattern, found) is None]
    if missing:
        raise Unusable(f"{build} has no file for {', '.join(missing)}")

    part = new_part()
    part["header"] = {"run": arguments.run, "source": source_commit(), "levels": " ".join(levels)}
    part["settings"] = list(arguments.setting)
    part["stamps"] = stamp_settings(build, levels)
    for path in sorted(found, key=lambda path: flow_order(path, found[path])):
        part["files"][path] = sha256_of(os.path.join(build, path))
    manifest["parts"][name] = part
    Path(arguments.manifest).write_text(manifest_text(manifest))
    kept = ", ".join(f"{len(each['files'])} {other}" for other, each in manifest["parts"].items()
                     if other != name and each["files"])
    print(f"compare_build: wrote {len(part['files'])} {name} files of {build} to {arguments.manifest}, "
          f"kept {kept} files")
    return 0


def pattern_of_any(pattern, found):
    index = next(index for index, (_, each, _) in enumerate(OUTPUTS) if each == pattern)
    return next((path for path, each in found.items() if each == index), None)


# ---------------------------------------------------------------- comparison

def compare_sides(outputs, left, right, left_name, right_name):
    """left and right map a path to (index, digest or None, size); None when absent."""
    differences = []
    paths = sorted(set(left) | set(right), key=lambda path: flow_order(path, (left.get(path) or right.get(path))[0]))
    same = 0
    for path in paths:
        if path not in right:
            print(f"ONLY    {path}  in {left_name}, not in {right_name}")
            differences.append(path)
            continue
        if path not in left:
            print(f"ONLY    {path}  in {right_name}, not in {left_name}")
            differences.append(path)
            continue
        _, left_digest, left_size = left[path]
        _, right_digest, right_size = right[path]
        if left_digest == right_digest and left_size == right_size:
            print(f"same    {path}")
            same += 1
        else:
            print(f"DIFFERS {path}  sha256 {left_digest[:16]} -> {right_digest[:16]}  bytes {left_size} -> {right_size}")
            differences.append(path)

    unmatched = [pattern for index, pattern, required in outputs
                 if required and not any(entry[0] == index for entry in list(left.values()) + list(right.values()))]
    if unmatched:
        raise Unusable(f"no file on either side for {', '.join(unmatched)}")
    return same, differences


def hashed(build, found):
    return {path: (index,) + sha256_of(os.path.join(build, path)) for path, index in found.items()}


def compare_settings(left, right, left_name, right_name):
    notes = []
    for stamp in sorted(set(left) | set(right)):
        if left.get(stamp) != right.get(stamp):
            notes.append(f"SETTING {stamp}  {left.get(stamp, 'absent')} in {left_name}, "
                         f"{right.get(stamp, 'absent')} in {right_name}")
    return notes


def report(same, differences, notes):
    for note in notes:
        print(note)
    if not differences and not notes:
        print(f"compare_build: PASS, {same} files the same")
        return 0
    if differences:
        print(f"compare_build: FAIL, {len(differences)} of {same + len(differences)} files differ")
        print(f"first difference: {differences[0]}")
        for path in differences[1:]:
            print(f"also differs: {path}")
    else:
        print(f"compare_build: FAIL, {same} files the same, but {len(notes)} settings or tools differ")
    return 1


def compare_builds(arguments):
    left_build, right_build = arguments.build
    levels = arguments.level or LEVELS
    outputs = selected_outputs(levels)
    for build in (left_build, right_build):
        if not os.path.isdir(build):
            raise Unusable(f"{build} is not a folder")
    print(f"compare_build: {left_build} against {right_build}, levels {' '.join(levels)}")
    left = hashed(left_build, build_files(left_build, outputs))
    right = hashed(right_build, build_files(right_build, outputs))
    same, differences = compare_sides(outputs, left, right, left_build, right_build)
    notes = compare_settings(stamp_settings(left_build, levels), stamp_settings(right_build, levels),
                             left_build, right_build)
    return report(same, differences, notes)


def manifest_comparison(manifest, build, levels):
    outputs = selected_outputs(levels)
    folders = [folder for level in levels for folder in LEVEL_FOLDERS[level]]
    listed = {}
    recorded = {}
    for name, part in manifest["parts"].items():
        for path, (digest, size) in part["files"].items():
            if path.split("/")[0] not in folders:
                continue
            index = pattern_of(path, outputs)
            if index is None:
                raise Unusable(f"the manifest lists {path}, which no output pattern matches")
            listed[path] = (index, digest, size)
        recorded.update({stamp: value for stamp, value in part["stamps"].items() if stamp.split("/")[0] in folders})

    found = hashed(build, build_files(build, outputs))
    same, differences = compare_sides(outputs, listed, found, "manifest", build)

    installed = dict(tool_versions())
    notes = []
    for name in sorted(set(installed) | set(manifest["tools"])):
        if installed.get(name) != manifest["tools"].get(name):
            notes.append(f"TOOL    {name}  {manifest['tools'].get(name, 'absent')} in manifest, "
                         f"{installed.get(name, 'absent')} installed")
    notes += compare_settings(recorded, stamp_settings(build, levels), "manifest", build)
    return same, differences, notes


def check_manifest(arguments):
    build = arguments.build
    manifest = read_manifest(arguments.manifest)
    levels = arguments.level or LEVELS
    unrecorded = [level for level in levels if level not in recorded_levels(manifest)]
    if unrecorded:
        raise Unusable(f"{arguments.manifest} holds no rows of {', '.join(unrecorded)} yet "
                       f"(make build-manifest RELEASE_RUN=... writes them)")
    if not os.path.isdir(build):
        raise Unusable(f"{build} is not a folder")

    print(f"compare_build: {build} against {arguments.manifest}, levels {' '.join(levels)}")
    for name, part in manifest["parts"].items():
        if not set(levels) & set(PARTS[name]):
            continue
        header = part["header"]
        print(f"manifest {name} run {header['run']}, source {header['source']}, levels {header['levels']}")
        for setting in part["settings"]:
            print(f"manifest {name} setting {setting}")
    return report(*manifest_comparison(manifest, build, levels))


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="SHA-256 comparison of build folders and manifest")
    modes = parser.add_subparsers(dest="mode", required=True)

    compare = modes.add_parser("compare")
    compare.add_argument("--level", action="append", choices=ALL_LEVELS)
    compare.add_argument("build", nargs=2)

    check = modes.add_parser("check")
    check.add_argument("--level", action="append", choices=ALL_LEVELS)
    check.add_argument("--manifest", required=True)
    check.add_argument("build")

    write = modes.add_parser("write")
    write.add_argument("--manifest", required=True)
    write.add_argument("--run", required=True)
    write.add_argument("--setting", action="append", default=[])
    write.add_argument("--part", choices=list(PARTS)[1:], default="fix")
    write.add_argument("build")

    arguments = parser.parse_args()
    try:
        return {"compare": compare_builds, "check": check_manifest, "write": write_manifest}[arguments.mode](arguments)
    except Unusable as error:
        print(f"compare_build: cannot compare, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
