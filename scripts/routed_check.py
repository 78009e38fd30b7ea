#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(key.startswith(f"{level}:{check}") or key == f"{level}:*" for key in keys)


def drc_markers(path):
    with open(path) as handle:
        text = handle.read()
    return len(re.findall(r"^\s*violation type", text, re.M | re.I))


def unrouted_nets(path):
    with open(path) as handle:
        match = re.search(r"^unrouted nets (\d+)$", handle.read(), re.M)
    if not match:
        raise ValueError(f"{path} has no line 'unrouted nets N'")
    return int(match.group(1))


def worst_slacks(path):
    sections = {}
    name = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^== (\w+) (max|min)$", line)
            if header:
                name = f"{header.group(1)} {'setup' if header.group(2) == 'max' else 'hold'}"
                sections[name] = []
                continue
            slack = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if slack and name:
                sections[name].append(float(slack.group(1)))
            summary = re.match(r"^(\w+)\s+(setup|hold)\s+worst slack\s+(-?[0-9.]+)$", line)
            if summary:
                sections.setdefault(f"{summary.group(1)} {summary.group(2)}", []).append(float(summary.group(3)))
    for corner in ("ss setup", "ss hold", "ff setup", "ff hold"):
        if not sections.get(corner):
            raise ValueError(f"{path} has no paths for {corner}")
    return {corner: min(values) for corner, values in sections.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--routing", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    keys = pending_keys(options.pending)
    failures = 0

    markers = drc_markers(options.drc)
    open_nets = unrouted_nets(options.routing)
    for what, count, check in (("router DRC markers", markers, "routing"), ("unrouted nets", open_nets, "routing")):
        ok = count == 0 or listed(keys, options.level, check)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {options.level} {what}: {count}{' (listed as pending)' if count and ok else ''}")

    for corner, slack in sorted(worst_slacks(options.corners).items()):
        ok = slack >= 0 or listed(keys, options.level, "slack")
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {options.level} {corner} slack: {slack:+.1f} ps{' (listed as pending)' if slack < 0 and ok else ''}")

    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
