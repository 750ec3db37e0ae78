#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SIM_SCOPE = "wms_power.bench.dut"
WINDOWS = ("busy", "idle")
FIGURES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
COMPONENTS = ("internal", "switching", "leakage")
FLAVOURS = ("R", "L", "SL", "none", "fill")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

failures = []


def fail(message):
    failures.append(message)
    print("idle_power: FAIL %s" % message, flush=True)


def stop(message):
    fail(message)
    print("idle_power: FAIL")
    sys.exit(1)


def run(label, command, log_path, timeout, env=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
        except OSError as error:
            status = error.strerror
    seconds = time.time() - start
    print("idle_power: %s ran %.0f s, ended with %s, log %s" % (label, seconds, ending(status), log_path), flush=True)
    return status


def ending(status):
    return "exit %d" % status if isinstance(status, int) else status


def read_log(path):
    try:
        return open(path, errors="replace").read().splitlines()
    except OSError as error:
        stop("cannot read %s: %s" % (path, error.strerror))


def figures_of(lines):
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+)", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def to_ps(text):
    return int(round(float(text) * 1000))


# windows from the workload run
def read_windows(reference):
    lines = read_log(reference)
    figures = figures_of(lines)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        stop("%s prints no %s, so the workload did not reach its idle window" % (reference, ", ".join(missing)))
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    windows = {window: (to_ps(figures[window + "_start_ns"]), to_ps(figures[window + "_end_ns"]))
               for window in WINDOWS}
    for window, (start, end) in windows.items():
        if end <= start:
            stop("the %s window runs from %d ps to %d ps" % (window, start, end))
    return windows, figures, verdicts


def simulate(args, work):
    simulate_command = shlex.split(args.simulate)
    reference = os.path.join(work, "reference.log")
    status = run("workload run", simulate_command + ["+test=workload"], reference, args.timeout)
    if status not in (0, 1):
        stop("the workload run ended with %s (%s)" % (ending(status), reference))
    windows, figures, verdicts = read_windows(reference)
    if not verdicts:
        stop("the workload run gave no bench verdict (%s)" % reference)

    # one run for each window, started at its opening and stopped at its close
    def window_run(window):
        start, end = windows[window]
        saif = os.path.join(work, window + ".saif")
        activity = [word.format(file=saif, scope=SIM_SCOPE, from_ps=start) for word in shlex.split(args.activity)]
        command = simulate_command + ["+test=workload", "+stop_ns=%.3f" % (end / 1000.0)] + activity
        log = os.path.join(work, window + ".log")
        return run("%s window run" % window, command, log, args.timeout), log, saif

    with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
        results = dict(zip(WINDOWS, pool.map(window_run, WINDOWS)))

    saifs = {}
    for window, (status, log, saif) in results.items():
        lines = read_log(log)
        stopped = [line for line in lines if line.startswith("POWER stop_ns ")]
        if status != 0 or not stopped:
            stop("the %s window run ended with %s before its close (%s)" % (window, ending(status), log))
        if to_ps(stopped[-1].split()[2]) != windows[window][1]:
            stop("the %s window run stopped at %s ns, not at %.3f ns" %
                 (window, stopped[-1].split()[2], windows[window][1] / 1000.0))
        # the idle window's run passes the busy window's close, and must print the same figures
        printed = figures_of(lines)
        expected = FIGURES[:2] if window == "idle" else ()
        for name in FIGURES:
            if name in printed or name in expected:
                if printed.get(name) != figures[name]:
                    stop("the %s window run prints %s %s, the workload run %s" %
                         (window, name, printed.get(name, "nothing"), figures[name]))
        saifs[window] = saif
    return windows, verdicts, saifs


# The reader looks instance names up as written, so the escapes that the simulator puts into
# names such as u_ctrl.state_q[3] are taken out; net names it unescapes itself.
def prepare_activity(window, source, target):
    header = {}
    unknown = 0.0
    bits = 0
    try:
        with open(source, errors="replace") as original, open(target, "w") as prepared:
            for line in original:
                instance = re.match(r"(\s*\(INSTANCE )(\S+)(.*)", line, re.S)
                if instance:
                    line = instance.group(1) + instance.group(2).replace("\\", "") + instance.group(3)
                elif not bits:
                    field = re.match(r"\s*\((TIMESCALE|DURATION)\s+([^)]*)\)", line)
                    if field:
                        header[field.group(1)] = field.group(2).strip()
                unknown_time = re.search(r"\(TX (\d+)\)", line)
                if unknown_time:
                    unknown += int(unknown_time.group(1))
                    bits += 1
                prepared.write(line)
    except OSError as error:
        stop("cannot prepare the %s activity %s: %s" % (window, source, error.strerror))
    scale = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns|us)", header.get("TIMESCALE", ""))
    if not scale or not re.fullmatch(r"\d+", header.get("DURATION", "")) or not bits:
        stop("%s has no usable TIMESCALE, DURATION or nets" % source)
    duration_ps = int(header["DURATION"]) * int(scale.group(1)) * UNITS_PS[scale.group(2)]
    return duration_ps, unknown / (bits * int(header["DURATION"]))


def power_of(args, work, window, saif):
    report = os.path.join(work, window)
    env = dict(os.environ, POWER_DEF=args.layout, POWER_SPEF=args.spef or "", POWER_SDC=args.sdc,
               POWER_SAIF=saif, POWER_SCOPE=SIM_SCOPE.replace(".", "/"), POWER_REPORT=report,
               POWER_THREADS="1")
    command = shlex.split(args.openroad) + ["-exit", "-no_splash", args.tcl]
    status = run("%s power" % window, command, report + ".openroad.log", args.timeout, env)
    if status != 0:
        stop("the %s power analysis ended with %s" % (window, ending(status)))
    try:
        groups = json.load(open(report + ".power.json"))
        annotation = open(report + ".annotation.rpt").read().splitlines()
    except (OSError, ValueError) as error:
        stop("the %s power reports cannot be read: %s" % (window, error))
    counts = {}
    for line in annotation:
        if line.startswith("Unannotated pins") or line.startswith("Annotated pins"):
            break
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            stop("%s.annotation.rpt has a line that is not understood: %s" % (report, line))
        counts[match.group(1)] = int(match.group(2))
    pins = sum(counts.values())
    if not pins:
        stop("%s.annotation.rpt counts no pins" % report)
    try:
        cells = {part: groups["Total"][part] - groups["Macro"][part] - groups["Pad"][part] for part in COMPONENTS}
        macro = groups["Macro"]["total"]
    except (KeyError, TypeError):
        stop("%s.power.json lacks the Total, Macro or Pad group" % report)
    cells["total"] = sum(cells[part] for part in COMPONENTS)
    if not all(math.isfinite(value) for value in list(cells.values()) + [macro]):
        stop("%s.power.json holds a value that is not a number" % report)
    return {"cells": cells, "macro": macro, "annotated": counts.get("saif", 0), "pins": pins,
            "flavours": flavours_of(report, cells["leakage"])}


# standard-cell leakage by flavour; the rows must add up to the report's standard-cell leakage
def flavours_of(report, leakage):
    path = report + ".flavour.tsv"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop("cannot read %s: %s" % (path, error.strerror))
    if not lines or lines[0].split("\t") != ["flavour", "cells", "leakage_w"]:
        stop("%s has no header line" % path)
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 3 or fields[0] not in FLAVOURS or fields[0] in rows:
                raise ValueError
            rows[fields[0]] = (int(fields[1]), float(fields[2]))
        except ValueError:
            stop("%s has a line that is not understood: %s" % (path, line))
    if set(rows) != set(FLAVOURS):
        stop("%s lacks the rows of %s" % (path, ", ".join(sorted(set(FLAVOURS) - set(rows)))))
    total = sum(leak for _, leak in rows.values())
    if not math.isfinite(total) or abs(total - leakage) > max(1e-9, 0.005 * abs(leakage)):
        stop("the leakage by flavour in %s adds up to %.6f mW, the report's standard-cell leakage is %.6f mW" %
             (path, 1e3 * total, 1e3 * leakage))
    return rows


def main():
    parser = argparse.ArgumentParser(description="standard-cell power with no job against the sustained workload")
    parser.add_argument("--simulate", help="simulator command line of the power harness on the netlist")
    parser.add_argument("--activity", help="simulator options that write activity, with {file}, {scope}, {from_ps}")
    parser.add_argument("--reference", help="log of an earlier workload run, instead of simulating")
    parser.add_argument("--busy-activity", help="SAIF of the busy window, instead of simulating")
    parser.add_argument("--idle-activity", help="SAIF of the idle window, instead of simulating")
    parser.add_argument("--netlist", required=True, help="netlist that the simulation runs, for the report")
    parser.add_argument("--layout", required=True, help="DEF of that netlist")
    parser.add_argument("--spef", default="", help="extracted parasitics; without them wires are estimated")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl"))
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle to busy ratio")
    parser.add_argument("--leakage-max-mw", type=float, help="largest standard-cell leakage in the idle window")
    parser.add_argument("--min-annotated", type=float, default=0.99, help="least share of pins with activity")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()

    reuse = [args.reference, args.busy_activity, args.idle_activity]
    if any(reuse) and not all(reuse):
        stop("--reference, --busy-activity and --idle-activity go together")
    if not any(reuse) and not (args.simulate and args.activity):
        stop("--simulate and --activity are needed to run the workload")
    for path in [args.layout, args.sdc] + ([args.spef] if args.spef else []) + [path for path in reuse if path]:
        if not os.path.isfile(path):
            stop("%s does not exist" % path)
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    print("idle_power: netlist %s, layout %s, %s" %
          (args.netlist, args.layout, "parasitics " + args.spef if args.spef else "wires estimated from placement"))
    if all(reuse):
        windows, _, verdicts = read_windows(args.reference)
        saifs = {"busy": args.busy_activity, "idle": args.idle_activity}
        print("idle_power: activity given: busy %s, idle %s" % (saifs["busy"], saifs["idle"]))
    else:
        windows, verdicts, saifs = simulate(args, args.work)
    print("idle_power: bench verdict of the workload run: %s" % "; ".join(verdicts or ["none"]))

    prepared = {}
    spans = {}
    unknown = {}
    for window in WINDOWS:
        prepared[window] = os.path.join(args.work, window + ".sta.saif")
        spans[window], unknown[window] = prepare_activity(window, saifs[window], prepared[window])
        start, end = windows[window]
        if abs(spans[window] - (end - start)) > 1:
            fail("the %s activity lasts %.3f ns, the %s window %.3f ns" %
                 (window, spans[window] / 1000.0, window, (end - start) / 1000.0))

    with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
        powers = dict(zip(WINDOWS, pool.map(lambda window: power_of(args, args.work, window, prepared[window]),
                                             WINDOWS)))

    # standard cells only, at the slow corner
    print("window  start_ns    end_ns      activity_ns  pins_annotated  unknown  "
          "internal_mw  switching_mw  leakage_mw  cells_mw  macros_mw")
    for window in WINDOWS:
        start, end = windows[window]
        power = powers[window]
        share = power["annotated"] / power["pins"]
        print("%-6s  %-10.3f  %-10.3f  %-11.3f  %6.2f%% of %-6d %6.2f%%  %-11.4f  %-12.4f  %-10.4f  %-8.4f  %.4f" %
              (window, start / 1000.0, end / 1000.0, spans[window] / 1000.0, 100.0 * share, power["pins"],
               100.0 * unknown[window], *[1e3 * power["cells"][part] for part in COMPONENTS + ("total",)],
               1e3 * power["macro"]))
    print("leakage by flavour, mW (cells): window  " + "  ".join("%-18s" % vt for vt in FLAVOURS))
    for window in WINDOWS:
        rows = powers[window]["flavours"]
        print("leakage by flavour, mW (cells): %-6s  " % window +
              "  ".join("%-18s" % ("%.4f (%d)" % (1e3 * rows[vt][1], rows[vt][0])) for vt in FLAVOURS))
    for window in WINDOWS:
        share = powers[window]["annotated"] / powers[window]["pins"]
        if share < args.min_annotated:
            fail("the %s activity annotates %.2f%% of the pins, less than %.0f%%" %
                 (window, 100.0 * share, 100.0 * args.min_annotated))

    busy = powers["busy"]["cells"]["total"]
    idle = powers["idle"]["cells"]["total"]
    if busy <= 0:
        stop("the busy window draws no standard-cell power")
    ratio = idle / busy
    print("idle_power: idle %.4f mW is %.2f%% of busy %.4f mW (limit %.0f%%)" %
          (1e3 * idle, 100.0 * ratio, 1e3 * busy, 100.0 * args.limit))
    if ratio > args.limit:
        fail("idle power is %.2f%% of busy power, above %.0f%%" % (100.0 * ratio, 100.0 * args.limit))
    leakage = powers["idle"]["cells"]["leakage"]
    if args.leakage_max_mw is not None:
        print("idle_power: standard-cell leakage in the idle window %.4f mW (limit %.4f mW)" %
              (1e3 * leakage, args.leakage_max_mw))
        if 1e3 * leakage > args.leakage_max_mw:
            fail("standard-cell leakage in the idle window is %.4f mW, above %.4f mW" % (1e3 * leakage, args.leakage_max_mw))
    print("idle_power: %.0f s in all" % (time.time() - started))
    print("idle_power: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
