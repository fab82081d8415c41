#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_power_idle.py : idle against full-load standard-cell power
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

# CHECK_IDLE_LIMIT_PCT tightens the idle limit, and CHECK_BUSY_LIMIT_MW adds
# one on the full load, for a layout held to another's figures.
LIMIT_PCT = float(os.environ.get("CHECK_IDLE_LIMIT_PCT") or 15.0)
BUSY_LIMIT_MW = float(os.environ["CHECK_BUSY_LIMIT_MW"]) if os.environ.get("CHECK_BUSY_LIMIT_MW") else None
ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("VMA_BUILD_DIR", "build/vma_rev1")
STAGES = ["6_final", "5_4_route", "5_3_grt", "5_2_cts", "5_place"]
FILL_CELLS = "sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
WINDOWS = ["busy", "idle"]


def fail(message):
    print("CHECK power_idle_pct - %.0f FAIL" % LIMIT_PCT)
    if BUSY_LIMIT_MW is not None:
        print(f"CHECK power_busy_mw - {BUSY_LIMIT_MW:.3f} FAIL")
    print("check_power_idle: " + message)
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, **options).returncode
    if status != 0:
        fail(f"{Path(command[0]).name} exited with {status}, see {log}")


def environment(**values):
    merged = dict(os.environ)
    merged.update({key: str(value) for key, value in values.items()})
    return merged


# =============================================================================
# Design under test
# =============================================================================

# Before the final stage, the input buffer of a pin-to-pin path leaves the
# net named after its input port on the output side, and a netlist written
# from such a database joins the two ports by that name. The scratch session
# renames the nets as the final stage does before it writes the netlist.
PORT_NET_NAMES = """
set block [ord::get_db_block]
foreach foreign {1 0} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1} {
      continue
    }
    if {$foreign && [$block findBTerm [$net getName]] eq "NULL"} {
      continue
    }
    if {[$block findNet $name] ne "NULL"} {
      puts "net [$net getName] on port $name cannot take the port's name"
      exit 1
    }
    $net rename $name
  }
}
"""


# The final netlist and database, else the latest database and a netlist
# written from it, else the synthesized netlist without parasitics.
def design(arguments, work):
    if arguments.netlist:
        return Path(arguments.netlist).resolve(), None
    if os.environ.get("CHECK_DB"):
        database = Path(os.environ["CHECK_DB"]).resolve()
    else:
        database = None
        previous = 0
        for stage in reversed(STAGES):
            file = BUILD / f"{stage}.odb"
            if file.exists() and file.stat().st_mtime >= previous:
                database = file
                previous = file.stat().st_mtime
    if database is None:
        return BUILD / "1_synth.v", None
    if not database.exists():
        fail(f"cannot read {database}")
    if database == BUILD / "6_final.odb" and (BUILD / "6_final.v").exists():
        return BUILD / "6_final.v", database
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\n{PORT_NET_NAMES}\nwrite_verilog -remove_cells {{{FILL_CELLS}}} {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / "write_netlist.log")
    return netlist, database


# =============================================================================
# Gate-level simulation
# =============================================================================

def build(netlist, work):
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    liberty = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = kit / "sg13g2_sram" / "verilog"
    inputs = [
        ROOT / "model/vma_model.sv", ROOT / "tb/vma_apb_master.sv", ROOT / "tb/vma_tb.sv",
        ROOT / "tests/cases/vma_power_tb.sv", ROOT / "tests/cases/sg13g2_clock_gates.v",
        sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        liberty, netlist,
    ]
    for file in inputs:
        if not file.exists():
            fail(f"cannot read {file}")

    # Cell models come from the Liberty functions. The clock gates, which
    # Liberty gives as a state table, have a model of their own.
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {models}"],
        work / "cells.log")

    # One build for each set of inputs, kept for the next run
    # The benches' include files count too, though Verilator finds them itself.
    digest = hashlib.sha256()
    for file in inputs + sorted(ROOT.glob("tb/*.svh")):
        digest.update(file.read_bytes())
    objects = work / ("obj_" + digest.hexdigest()[:12])
    binary = objects / "Vvma_power_tb"
    if not binary.exists():
        sources = [str(file) for file in inputs[:-2]] + [str(models), str(netlist)]
        run(["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "--trace-saif", "--trace-underscore", "--top-module", "vma_power_tb",
             "-Mdir", str(objects), "-DFUNCTIONAL"] + sources, work / "verilator.log")
    return binary


def full_run(binary, work):
    log = work / "workload.log"
    run([str(binary), "+test=workload"], log, timeout=1800)
    text = log.read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload run did not pass on the netlist, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    windows = {}
    for window in WINDOWS:
        try:
            windows[window] = (int(figures[f"{window}_start_ns"]), int(figures[f"{window}_end_ns"]))
        except KeyError:
            fail(f"no {window} window in {log}")
    return windows


# =============================================================================
# Activity of one window
# =============================================================================

# Verilator counts the time before the dump into the duration and into T0,
# so both are cut to the window, and the design under test becomes the top
# instance.
def window_activity(raw, output, start_ns, end_ns, scope=("vma_power_tb", "bench", "dut")):
    start = start_ns * 1000
    header = []
    body = []
    path = []
    depth = 0
    inside = None
    with open(raw) as handle:
        for line in handle:
            line = line.rstrip("\n")
            text = line.strip()
            opened = text.count("(") - text.count(")")
            if text.startswith("(DURATION"):
                header.append(f"(DURATION {(end_ns - start_ns) * 1000})")
                continue
            if inside is None:
                match = re.match(r"\(INSTANCE (\S+)", text)
                if match:
                    path.append((match.group(1), depth))
                    if tuple(name for name, _ in path) == scope:
                        inside = depth
                        body.append(" (INSTANCE dut")
                        depth += opened
                        continue
                elif not path and text.startswith("(") and depth <= 1:
                    header.append(line)
                depth += opened
                while path and depth <= path[-1][1]:
                    path.pop()
                continue
            depth += opened
            match = re.search(r"\(T0 (\d+)\)", line)
            if match:
                low = int(match.group(1)) - start
                if low < 0:
                    fail(f"{raw} has less time at 0 than the time before the window")
                line = line[:match.start()] + f"(T0 {low})" + line[match.end():]
            body.append(line)
            if depth <= inside:
                break
    if inside is None:
        fail(f"no instance {'/'.join(scope)} in {raw}")
    with open(output, "w") as handle:
        handle.write("\n".join(header + body + [")"]) + "\n")

    clock = re.search(r"^\s*\(core_clk \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)", "\n".join(body[:4000]), re.M)
    # The bench's half period rounds to its 1 ps resolution.
    edges = 2 * (end_ns - start_ns) / 8.333
    if not clock or abs(int(clock.group(1)) - edges) > max(4, 0.001 * edges):
        fail(f"core_clk in {output} does not toggle twice per cycle over the window")


def window_power(name, design_files, activity, work):
    settings = {"CHECK_ACTIVITY": activity}
    netlist, database = design_files
    if database is None:
        settings["CHECK_NETLIST"] = netlist
    else:
        settings["CHECK_DB"] = database
    log = work / f"power_{name}.log"
    run(["openroad", "-exit", "-no_init", "-threads", "3", "scripts/check_power_idle.tcl"], log,
        env=environment(**settings))
    match = re.search(r"^RESULT (\S+) (\S+) (\S+)$", log.read_text(), re.M)
    if not match:
        fail(f"no power figure in {log}")
    return float(match.group(1))


# =============================================================================
# Check
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist to simulate and analyse without parasitics")
    parser.add_argument("--work", default=str(ROOT / "build/checks/power"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design_files = design(arguments, work)
    print(f"check_power_idle: netlist {design_files[0]}, database {design_files[1] or 'none'}")
    binary = build(design_files[0], work)
    windows = full_run(binary, work)

    dumps = []
    for name, (start, end) in windows.items():
        raw = work / f"{name}_raw.saif"
        command = [str(binary), "+test=workload", f"+dump={raw}", f"+window_start_ns={start}", f"+window_end_ns={end}"]
        handle = open(work / f"dump_{name}.log", "w")
        dumps.append((name, raw, start, end, subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)))
    power = {}
    for name, raw, start, end, process in dumps:
        status = process.wait(timeout=1800)
        if status != 0 or not raw.exists():
            fail(f"the {name} dump ended with {status}, see {work}/dump_{name}.log")
        activity = work / f"{name}.saif"
        window_activity(raw, activity, start, end)
        raw.unlink()
        power[name] = window_power(name, design_files, activity, work)
        print(f"check_power_idle: {name} window {start} to {end} ns, standard cells {power[name] * 1e3:.3f} mW")

    if power["busy"] <= 0:
        fail("no full-load power")
    percent = 100.0 * power["idle"] / power["busy"]
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    print(f"CHECK power_idle_pct {percent:.1f} {LIMIT_PCT:.0f} {verdict}")

    # The full-load limit is a figure of a run, given to the microwatt, so
    # the load is judged at that resolution too.
    if BUSY_LIMIT_MW is not None:
        busy_mw = round(power["busy"] * 1e3, 3)
        busy_verdict = "PASS" if busy_mw <= BUSY_LIMIT_MW else "FAIL"
        print(f"CHECK power_busy_mw {busy_mw:.3f} {BUSY_LIMIT_MW:.3f} {busy_verdict}")
        verdict = "PASS" if verdict == busy_verdict == "PASS" else "FAIL"
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
