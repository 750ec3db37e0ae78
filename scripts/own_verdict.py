#!/usr/bin/env python3
"""Verdict of one set of own checks for make signoff."""
import argparse
import re
import sys

LEAKAGE_FAIL = re.compile(r"^idle_power: FAIL standard-cell leakage in the idle window is [0-9.]+ mW, above [0-9.]+ mW$")


def verdict(args):
    try:
        checks = open(args.checks_log).read().splitlines()
    except OSError as err:
        return "FAIL", f"own-checks log unreadable: {err}"
    results = [l for l in checks if re.match(r"^own-checks-[\w-]+: (PASS|FAIL)\b", l)]
    if not results:
        return "FAIL", f"no own-checks verdict line in {args.checks_log}"
    last = results[-1]
    if re.match(r"^own-checks-[\w-]+: PASS \d+ checks$", last):
        return "PASS", last
    match = re.match(r"^own-checks-[\w-]+: FAIL (.+)$", last)
    if not match:
        return "FAIL", f"unparsed verdict line: {last}"
    # only the leakage target may stay open, and only with its pending row
    failed = match.group(1).split()
    if failed != ["idle-power"]:
        return "FAIL", last
    try:
        power = open(args.power_log).read().splitlines()
    except OSError as err:
        return "FAIL", f"idle-power report unreadable: {err}"
    fails = [l for l in power if l.startswith("idle_power: FAIL")]
    leakage = [l for l in fails if LEAKAGE_FAIL.match(l)]
    others = [l for l in fails if l != "idle_power: FAIL" and not LEAKAGE_FAIL.match(l)]
    if len(leakage) != 1 or others:
        return "FAIL", f"idle-power failed on more than its leakage target: {fails}"
    if not any(re.match(r"^idle_power: idle [0-9.]+ mW is [0-9.]+% of busy [0-9.]+ mW \(limit 15%\)$", l)
               for l in power):
        return "FAIL", "idle-power report has no idle to busy ratio line"
    try:
        rows = [l.split()[0] for l in open(args.pending).read().splitlines() if l.strip()]
    except OSError as err:
        return "FAIL", f"pending list unreadable: {err}"
    if args.key not in rows:
        return "FAIL", f"{leakage[0]}; no row {args.key} in {args.pending}"
    return "OPEN", f"{leakage[0][len('idle_power: FAIL '):]}; listed in {args.pending} as {args.key}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="name printed with the verdict")
    parser.add_argument("--checks-log", required=True, help="output of the own-checks target")
    parser.add_argument("--power-log", required=True, help="report of the idle-power script")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", required=True, help="pending row of the leakage target")
    args = parser.parse_args()
    result, why = verdict(args)
    print(f"own_verdict: {result} {args.name}: {why}")
    return 0 if result in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
