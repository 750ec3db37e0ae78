#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

OUTPUTS = ["job_ready", "fill_ready", "src_ready", "res_valid", "pready", "pslverr"]
ONE_CYCLE_PLUSARG = "+one_cycle_reset"
STATUS_READS = 3
FILLS = 2


def run(label, command, work, timeout, one_cycle):
    log_path = os.path.join(work, "%s.log" % re.sub(r"[^\w.-]", "_", label))
    words = shlex.split(command) + ([ONE_CYCLE_PLUSARG] if one_cycle else [])
    start = time.time()
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, ["simulation ran past %d s" % timeout], log_path
    except OSError as error:
        return None, ["simulator could not start: %s" % error.strerror], log_path
    wall = time.time() - start
    lines = open(log_path).read().splitlines()

    problems = []
    known = {}
    unknown_samples = None
    verdict = None
    limits = None
    first_unknown = {}
    edges = None
    status_reads = []
    fills = []
    pulse_edge = None
    gated_failures = None
    gated_problems = []
    for line in lines:
        match = re.search(r"reset_tb: STATUS (.+) (0x\w+), pslverr (\S+) after (\d+) reads$", line)
        if match:
            status_reads.append("%s %s" % (match.group(1), match.group(2)))
            continue
        match = re.search(r"reset_tb: fill (.+) took (\d+) of (\d+) beats", line)
        if match:
            fills.append(match.group(1))
            continue
        match = re.search(r"reset_tb: one-cycle rst_n sampled low by clk edge (\d+) only$", line)
        if match:
            pulse_edge = int(match.group(1))
            continue
        match = re.search(r"reset_tb: gated state checks failed (\d+) times$", line)
        if match:
            gated_failures = int(match.group(1))
            continue
        match = re.search(r"reset_tb: FAIL, ((STATUS|fill) .+)$", line)
        if match:
            gated_problems.append(match.group(1))
        match = re.search(r"reset_tb: (\w+) known from (p?clk) edge (-?\d+)$", line)
        if match:
            known[match.group(1)] = "%s %s" % (match.group(2), match.group(3))
            continue
        match = re.search(r"reset_tb: (\w+) still unknown after (p?clk) edge (\d+)$", line)
        if match:
            known[match.group(1)] = "never"
            continue
        match = re.search(r"reset_tb: outputs checked from clk edge (\d+) and pclk edge (\d+)$", line)
        if match:
            limits = "from clk edge %s and pclk edge %s" % match.groups()
            continue
        match = re.search(r"reset_tb: ran (\d+) clk and (\d+) pclk edges, (\d+) unknown samples", line)
        if match:
            edges = (int(match.group(1)), int(match.group(2)))
            unknown_samples = int(match.group(3))
            continue
        match = re.search(r"reset_tb: (PASS|FAIL)", line)
        if match:
            verdict = match.group(1)
        match = re.search(r"reset_tb: (\w+) unknown after edge (\d+)$", line)
        if match and match.group(1) not in first_unknown:
            first_unknown[match.group(1)] = int(match.group(2))

    for name, edge in first_unknown.items():
        problems.append("%s unknown after edge %d" % (name, edge))
    missing = [name for name in OUTPUTS if name not in known]
    if missing:
        problems.append("no figure for %s" % ", ".join(missing))
    if unknown_samples is None or verdict is None or limits is None:
        problems.append("the testbench printed no verdict")
    if done.returncode != 0:
        problems.append("simulation exit code %d" % done.returncode)
    if (unknown_samples or 0) > 0 or (verdict == "FAIL" and not gated_problems):
        problems.append("%d unknown samples after the reset acted" % (unknown_samples or 0))
    if one_cycle:
        problems += gated_problems
        if len(status_reads) != STATUS_READS or len(fills) != FILLS or pulse_edge is None or gated_failures is None:
            problems.append("the one-cycle sequence did not finish (%d of %d STATUS reads, %d of %d fills)"
                            % (len(status_reads), STATUS_READS, len(fills), FILLS))
        elif gated_failures != len(gated_problems):
            problems.append("%d gated state failures counted, %d printed" % (gated_failures, len(gated_problems)))
    figures = {"known": known, "edges": edges, "wall": wall, "limits": limits, "status": status_reads,
               "pulse": pulse_edge}
    return figures, problems, log_path


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the top")
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "COMMAND"), required=True,
                        help="a name for the design and the simulator command line that runs tb/reset_tb.sv on it")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--one-cycle", action="store_true",
                        help="hold each reset pin low for one edge of its clock, then fill a tile and give a second "
                             "one-cycle rst_n with the engine idle; STATUS must be cleared by it")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failed = []
    summaries = []
    limits = set()
    for label, command in args.run:
        figures, problems, log_path = run(label, command, args.work, args.timeout, args.one_cycle)
        if figures:
            known = ", ".join("%s %s" % (name, figures["known"].get(name, "?")) for name in OUTPUTS)
            edges = figures["edges"] or (0, 0)
            print("%s: known from %s; %d clk and %d pclk edges in %.1f s" % (label, known, edges[0], edges[1],
                                                                               figures["wall"]))
            if args.one_cycle:
                print("%s: STATUS %s; second rst_n sampled low by clk edge %s" %
                      (label, "; ".join(figures["status"]) or "never read", figures["pulse"] or "none"))
        for problem in problems[:12]:
            print("%s: FAIL %s (%s)" % (label, problem, log_path))
        if problems:
            failed.append(label)
        latest = "?"
        if figures:
            never = [name for name, value in figures["known"].items() if value == "never"]
            clk_edges = [int(value.split()[1]) for value in figures["known"].values() if value.startswith("clk ")]
            pclk_edges = [int(value.split()[1]) for value in figures["known"].values() if value.startswith("pclk ")]
            if never:
                latest = "never (%s)" % ", ".join(never)
            elif clk_edges and pclk_edges:
                latest = "clk edge %d, pclk edge %d" % (max(clk_edges), max(pclk_edges))
        summaries.append("%s %s" % (label, latest))
        if figures and figures["limits"]:
            limits.add(figures["limits"])

    required = " or ".join(sorted(limits)) or "from the edges that the testbench states"
    pulse = ", each held low for one edge of its clock," if args.one_cycle else ""
    if failed:
        cleared = " and STATUS must be cleared by a one-cycle rst_n with the engine idle" if args.one_cycle else ""
        print("reset_sim: FAIL on %s; control outputs must be known %s after the reset pins fall%s%s; known from: %s"
              % (", ".join(failed), required, pulse, cleared, "; ".join(summaries)))
        sys.exit(1)
    cleared = " and STATUS cleared by a one-cycle rst_n with the engine idle" if args.one_cycle else ""
    print("reset_sim: PASS control outputs known %s after the reset pins fall%s%s; known from: %s"
          % (required, pulse, cleared, "; ".join(summaries)))


if __name__ == "__main__":
    main()
