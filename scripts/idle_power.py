#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

LIMIT_PCT = 15.0
POWER_THREADS = 2
WAIT_S = 3600
WINDOWS = ("load", "idle")
SCOPE = "idle_power_top.bench.dut"
WRAPPER = "tests/idle_power/idle_power_top.sv"
WINDOWING = "tests/idle_power/window_activity.py"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class CheckError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_models(netlist, model_files):
    defined = set()
    for path in model_files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M)) - {"module"}
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:5])}")


# SIMULATION
def simulate(script, design, netlist, folder):
    models = os.path.join(folder, "cells.v")
    kit = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    run([sys.executable, "scripts/cell_models.py", "--kit", kit, "--out", models], os.path.join(folder, "cell_models.log"))
    macro_models = [f"tb/models/{macro}.v" for macro in design["macros"]]
    bench = design["bench"]
    sources = bench["files"] + [WRAPPER, netlist] + macro_models + [models]
    for path in sources:
        if not os.path.exists(path):
            raise CheckError(f"missing file {path}")
    check_models(netlist, [models] + macro_models)
    source_list = os.path.join(folder, "sources.f")
    with open(source_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    plusargs = [word for entry in bench["plusargs"] if "+test=workload" in entry.split() for word in entry.split()]
    if not plusargs:
        raise CheckError("design.json lists no +test=workload run")
    plusargs.append(f"+period_ns={design['clocks'][0]['period_ns']}")
    dump = os.path.join(folder, "activity.vcd")
    log = os.path.join(folder, "workload.log")
    command = [script, os.path.join(folder, "build"), "idle_power_top", source_list,
               dump, log] + plusargs
    result = subprocess.run(command)
    if result.returncode != 0:
        raise CheckError("the workload did not run on the netlist")


def read_figures(log):
    figures = {}
    passed = False
    with open(log) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
            passed |= line.startswith("BENCH PASS")
            if line.startswith("BENCH FAIL"):
                raise CheckError(f"the workload failed on the netlist: {line.strip()}")
    if not passed:
        raise CheckError(f"no BENCH PASS in {log}")
    return figures


# POWER REPORTS
def read_power(path):
    if not os.path.exists(path):
        raise CheckError(f"missing power report {path}")
    groups = {}
    sram = 0.0
    sram_rows = 0
    annotated = None
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("== "):
                section = line[3:].strip()
                continue
            words = line.split()
            if section == "annotation" and line.startswith("Annotated"):
                annotated = int(words[1])
            elif section == "design" and words and words[0] in GROUPS:
                if len(words) < 5:
                    raise CheckError(f"unparsed power line in {path}: {line.strip()}")
                groups[words[0]] = [float(word) for word in words[1:5]]
            elif section == "sram" and len(words) == 5 and re.fullmatch(r"[-+.\deE]+", words[3]):
                sram += float(words[3])
                sram_rows += 1
    missing = [group for group in GROUPS if group not in groups]
    if missing or annotated is None:
        raise CheckError(f"unparsed power report {path}: missing {', '.join(missing) or 'annotation count'}")
    return groups, sram, sram_rows, annotated


def cell_power(name, path, pins, macro_count):
    groups, sram, sram_rows, annotated = read_power(path)
    if annotated != pins:
        raise CheckError(f"window {name}: {annotated} pins annotated of the {pins} in its activity file")
    if sram_rows != macro_count:
        raise CheckError(f"window {name}: {sram_rows} SRAM instances in the report, {macro_count} in the netlist")
    total = groups["Total"][3]
    macro = groups["Macro"][3]
    # The macro group must be the SRAM instances and nothing else, or cells would leave the figure.
    if abs(macro - sram) > 1e-3 * max(total, 1e-12):
        raise CheckError(f"window {name}: macro group {macro:.6g} W differs from the SRAMs' {sram:.6g} W")
    cells = sum(groups[group][3] for group in CELL_GROUPS)
    if abs(total - macro - groups["Pad"][3] - cells) > 1e-3 * total:
        raise CheckError(f"window {name}: the groups do not add up to the total")
    if cells <= 0:
        raise CheckError(f"window {name}: no standard-cell power")
    return cells, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", metavar="SCRIPT", help="builds and runs the bench on the netlist")
    parser.add_argument("--reuse-sim", metavar="DIR",
                        help="take the netlist, dump and log of an earlier run instead of simulating")
    parser.add_argument("--idle-figures", nargs=2, default=["idle_start_ns", "idle_end_ns"],
                        metavar=("START", "END"), help="the FIGURE lines that bound the idle window")
    args = parser.parse_args()

    # A stopped run still ends its power sessions, which would otherwise wait for activity.
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(1))
    started = time.time()
    try:
        if "PLATFORM_DIR" not in os.environ:
            raise CheckError("PLATFORM_DIR is not set")
        design = json.load(open("design.json"))
        os.makedirs(args.out, exist_ok=True)

        # INPUTS
        # The flow rewrites its folder while a run goes on, so the check works on copies.
        sim_folder = args.reuse_sim or args.out
        netlist = os.path.join(sim_folder, "netlist", "final.v")
        spef = os.path.join(sim_folder, "netlist", "extracted.spef")
        if not args.reuse_sim:
            if not args.netlist or not args.spef:
                raise CheckError("a new run needs --netlist and --spef")
            for path in (args.netlist, args.spef):
                if not os.path.exists(path):
                    raise CheckError(f"missing file {path}")
            os.makedirs(os.path.dirname(netlist), exist_ok=True)
            shutil.copyfile(args.netlist, netlist)
            shutil.copyfile(args.spef, spef)
        for path in (netlist, spef):
            if not os.path.exists(path):
                raise CheckError(f"missing file {path}")
        print(f"netlist {netlist} md5 {md5(netlist)}, parasitics md5 {md5(spef)}")

        # POWER SESSIONS
        activity = os.path.join(args.out, "activity")
        power = os.path.join(args.out, "power")
        ready = os.path.join(activity, "ready")
        os.makedirs(activity, exist_ok=True)
        os.makedirs(power, exist_ok=True)
        for name in WINDOWS:
            for stale in (os.path.join(activity, f"{name}.saif"), os.path.join(power, f"{name}.power.txt")):
                if os.path.exists(stale):
                    os.remove(stale)
        if os.path.exists(ready):
            os.remove(ready)
        sessions = []
        try:
            # One session a window, started now: each reads and times the block while the
            # workload runs, and report_power then takes minutes on this block.
            for name in WINDOWS:
                env = dict(os.environ, POWER_NETLIST=netlist, POWER_SPEF=spef, POWER_OUT=power,
                           POWER_THREADS=str(POWER_THREADS), POWER_READY=ready, POWER_WAIT_S=str(WAIT_S),
                           POWER_WINDOWS=f"{name} {activity}/{name}.saif")
                session_log = os.path.join(power, f"{name}.log")
                with open(session_log, "w") as out:
                    session = subprocess.Popen(["openroad", "-no_init", "-exit", "scripts/idle_power.tcl"],
                                               stdout=out, stderr=subprocess.STDOUT, env=env)
                sessions.append((name, session_log, session))

            # ACTIVITY
            if not args.reuse_sim:
                if not args.simulator:
                    raise CheckError("no simulator script given")
                simulate(args.simulator, design, netlist, args.out)
            dump = os.path.join(sim_folder, "activity.vcd")
            log = os.path.join(sim_folder, "workload.log")
            for path in (dump, log):
                if not os.path.exists(path):
                    raise CheckError(f"missing file {path}")
            figures = read_figures(log)
            wanted = ["load_start_ns", "load_end_ns"] + args.idle_figures
            absent = [name for name in wanted if name not in figures]
            if absent:
                raise CheckError(f"window figures absent from {log}: {', '.join(absent)}")
            windows = {"load": (figures[wanted[0]], figures[wanted[1]]),
                       "idle": (figures[wanted[2]], figures[wanted[3]])}
            print(f"workload run: BENCH PASS in {figures.get('cycles', 0):.0f} cycles, "
                  f"load window {windows['load'][0]:.3f} to {windows['load'][1]:.3f} ns, "
                  f"idle window {windows['idle'][0]:.3f} to {windows['idle'][1]:.3f} ns")

            command = [sys.executable, WINDOWING, "--vcd", dump, "--netlist", netlist, "--scope", SCOPE,
                       "--out-dir", activity]
            for name, (start, end) in windows.items():
                command += ["--window", f"{name}:{start}:{end}"]
            window_log = os.path.join(activity, "windows.log")
            with open(window_log, "w") as out:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
            text = open(window_log).read()
            failure = re.search(r"^FAIL activity: (.*)$", text, re.M)
            if result.returncode != 0 or failure:
                raise CheckError(failure.group(1) if failure else f"the windowing script crashed, see {window_log}")
            pins = int(re.search(r"^pins (\d+)", text, re.M).group(1))
            open(ready, "w").close()

            # POWER
            for name, session_log, session in sessions:
                status = session.wait()
                if status != 0:
                    raise CheckError(f"openroad exited with {status} in window {name}, see {session_log}")
        finally:
            for _, _, session in sessions:
                if session.poll() is None:
                    session.kill()

        macro_count = sum(1 for line in open(netlist) if re.match(r"\s*fakeram", line))
        results = {}
        for name in WINDOWS:
            cells, groups = cell_power(name, f"{power}/{name}.power.txt", pins, macro_count)
            results[name] = cells
            print(f"{name} window: standard-cell power {cells * 1e3:.3f} mW (sequential "
                  f"{groups['Sequential'][3] * 1e3:.3f}, combinational {groups['Combinational'][3] * 1e3:.3f}, "
                  f"clock {groups['Clock'][3] * 1e3:.3f}, leakage "
                  f"{sum(groups[group][2] for group in CELL_GROUPS) * 1e3:.3f}); "
                  f"SRAM macros {groups['Macro'][3] * 1e3:.3f} mW left out")
    except CheckError as error:
        print(f"FAIL idle power: {error}")
        return 1

    ratio = 100.0 * results["idle"] / results["load"]
    print(f"idle over load: {ratio:.1f}% (limit {LIMIT_PCT:.0f}%), {time.time() - started:.0f} s")
    if ratio > LIMIT_PCT:
        print(f"FAIL idle power: {ratio:.1f}% of the load window's standard-cell power, above {LIMIT_PCT:.0f}%")
        return 1
    print("pass idle power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
