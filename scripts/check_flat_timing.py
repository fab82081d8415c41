#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_flat_timing.py : flat timing of vma_pair from both levels
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
WORK = "build/checks/pair"


def fail(name, message):
    print(f"CHECK {name} - - FAIL")
    print(f"{name}: {message}")
    sys.exit(1)


# =============================================================================
# Inputs
# =============================================================================

# Routed inputs, one set of files for each corner ({corner} in a name) and
# mode ({mode}, empty for the functional views and _shift for the shift
# views). The parasitics are those that sign-off extracts at each corner's
# RC, from `make parasitics-vma parasitics-pair`. The macro is the fixed one.
VMA_BUILD = os.environ.get("VMA_BUILD_DIR", "build/vma_rev1")
FINAL = {
    "PAIR_NETLIST": "build/vma_pair/6_final.v",
    "PAIR_SPEF":    "build/signoff/vma_pair-parasitics/parasitics/{kit_corner}.spef",
    "VMA_NETLIST":  VMA_BUILD + "/6_final.v",
    "VMA_SPEF":     "build/signoff/vma-parasitics/parasitics/{kit_corner}.spef",
    "VMA_LIB":      VMA_BUILD + "/views/vma{mode}_{corner}.lib",
}
KIT_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
VIEW_TAGS = {"func": "", "shift": "_shift"}


def expand(pattern, corner, mode):
    return ROOT / pattern.format(corner=corner, kit_corner=KIT_CORNERS[corner], mode=VIEW_TAGS[mode])


def final_inputs(name, corner, mode, replaced):
    files = {}
    for key, pattern in FINAL.items():
        files[key] = expand(pattern, corner, mode)
        if key not in replaced and not files[key].exists():
            fail(name, f"cannot read {files[key]} ({key})")
    return files


# Until the views are routed, the top's final database stands on the interim
# abstract of a vma database. The macro's netlist and parasitics are then
# taken from that same database, estimated from placement. The abstract's
# models leave scan_en free and hold the arcs of both modes.
INTERIM = {
    "vma database": "build/flow_pair/vma_source.odb",
    "vma abstract": "build/flow_pair/views/vma.lef",
    "vma views":    "build/flow_pair/views/vma_{corner}.lib",
    "pair netlist": "build/vma_pair/6_final.v",
    "pair database": "build/vma_pair/6_final.odb",
}


def interim_inputs(name, corner, work):
    for label, pattern in INTERIM.items():
        for each in CORNERS if "{corner}" in pattern else [corner]:
            file = ROOT / pattern.format(corner=each)
            if not file.exists():
                fail(name, f"cannot read {file} ({label})")
    directory = work / "interim"
    sources = [ROOT / INTERIM["vma database"], ROOT / INTERIM["pair database"], ROOT / INTERIM["vma abstract"]]
    newest = max(file.stat().st_mtime for file in sources)
    products = {"vma": directory / "vma.spef", "pair": directory / "vma_pair.spef"}
    for part, product in products.items():
        if product.exists() and product.stat().st_mtime >= newest:
            continue
        settings = dict(os.environ, INTERIM_DIR=str(directory), INTERIM_PART=part,
                        INTERIM_VMA_DB=str(sources[0]), INTERIM_PAIR_DB=str(sources[1]),
                        INTERIM_VMA_LEF=str(sources[2]),
                        INTERIM_VMA_LIB=str(ROOT / INTERIM["vma views"].format(corner="slow")))
        directory.mkdir(parents=True, exist_ok=True)
        log = directory / f"{part}.log"
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "3", "scripts/pair_interim_inputs.tcl"],
                                    cwd=ROOT, env=settings, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0 or not product.exists():
            fail(name, f"interim inputs for {part} failed, see {log}")
    return {
        "PAIR_NETLIST": ROOT / INTERIM["pair netlist"],
        "PAIR_SPEF":    products["pair"],
        "VMA_NETLIST":  directory / "vma.v",
        "VMA_SPEF":     products["vma"],
        "VMA_LIB":      ROOT / INTERIM["vma views"].format(corner=corner),
    }


# A views folder replaces the macro's Liberty, and an environment variable of
# a file's name replaces that file, in either case. The variable may hold
# {corner}, {kit_corner} and {mode} like the patterns above. A flat session
# alone needs no model.
def inputs(name, corner, options, mode="func", model=True):
    work = ROOT / options.work
    replaced = set(os.environ) | ({"VMA_LIB"} if options.views or not model else set())
    files = interim_inputs(name, corner, work) if options.interim else final_inputs(name, corner, mode, replaced)
    if not model:
        files.pop("VMA_LIB")
    elif options.views:
        view_mode = "func" if options.interim else mode
        files["VMA_LIB"] = expand(options.views + "/vma{mode}_{corner}.lib", corner, view_mode)
        if not files["VMA_LIB"].exists():
            fail(name, f"cannot read {files['VMA_LIB']} (--views)")
    for key in list(files) + ["PAIR_SRAM_LIB"]:
        if key in os.environ:
            files[key] = expand(os.environ[key], corner, mode)
            if not files[key].exists():
                fail(name, f"cannot read {files[key]} ({key})")
    return files


# =============================================================================
# One sta session
# =============================================================================

# Each check has its own session files, so that both can run at once.
def session(name, corner, mode, level, files, options, with_ports):
    work = ROOT / options.work
    work.mkdir(parents=True, exist_ok=True)
    stem = f"{name}_{options.label}_{mode}_{level}_{corner}"
    ports = work / f"{stem}.ports"
    log = work / f"{stem}.log"
    settings = dict(os.environ, PAIR_CORNER=corner, PAIR_MODE=mode, PAIR_LEVEL=level,
                    PAIR_PORTS=str(ports) if with_ports else "",
                    **{key: str(value) for key, value in files.items()})
    if ports.exists():
        ports.unlink()
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "3", "scripts/pair_timing.tcl"],
                                cwd=ROOT, env=settings, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    results = dict(re.findall(r"^RESULT (\w+) (\S+)$", text, re.M))
    where = f"the {level} session of {mode} mode at the {corner} corner"
    if status != 0 or "setup" not in results or "hold" not in results or (with_ports and not ports.exists()):
        fail(name, f"{where} failed, see {log}")
    if results.get("unannotated") != "0":
        fail(name, f"{results.get('unannotated')} drivers without parasitics in {where}, see {log}")
    if re.search(r"^(Error|Warning)", text, re.M):
        fail(name, f"{where} gave errors or warnings, see {log}")
    return float(results["setup"]), float(results["hold"]), ports


def parser():
    options = argparse.ArgumentParser()
    options.add_argument("--interim", action="store_true", help="time the interim top and macro database")
    options.add_argument("--label", default="run", help="prefix of the session files")
    options.add_argument("--views", help="folder of vma_CORNER.lib and vma_shift_CORNER.lib in place of the routed views")
    options.add_argument("--work", default=WORK, help="folder of the session files, from the project's root")
    return options


def arguments():
    return parser().parse_args()


# =============================================================================
# Check
# =============================================================================

# Functional figures carry no mode in their names.
def main():
    options = arguments()
    failed = False
    for mode in MODES:
        for corner in CORNERS:
            files = inputs("flat_timing", corner, options, mode, model=False)
            setup, hold, _ = session("flat_timing", corner, mode, "flat", files, options, False)
            tag = "" if mode == "func" else f"{mode}_"
            for side, slack in (("setup", setup), ("hold", hold)):
                verdict = "PASS" if slack >= 0.0 else "FAIL"
                failed |= verdict == "FAIL"
                print(f"CHECK flat_{side}_slack_{tag}{corner}_ns {slack:.3f} 0.0 {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
