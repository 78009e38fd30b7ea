#!/usr/bin/env python3
import argparse
import collections
import gzip
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell")


# Flops, latches and clock gates of the kit, by base name.
def sequential_cells(liberty_dir):
    names = set()
    files = sorted(pathlib.Path(liberty_dir).glob("asap7sc7p5t_*_SLVT_SS_*.lib*"))
    if not files:
        sys.exit(f"vt_check.py: no SLVT Liberty in {liberty_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)_ASAP7_75t_SL\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and SEQUENTIAL_GROUP.search(line):
                    names.add(cell)
    if not names:
        sys.exit("vt_check.py: no flop, latch or clock gate found in the Liberty files")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--max-slvt-percent", type=float, default=28.0)
    parser.add_argument("--max-banned", type=int, help="fail when more instances than this are banned by the kit update")
    parser.add_argument("--level", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    sequential = sequential_cells(arguments.liberty_dir)
    counts = collections.Counter(CELL.findall(pathlib.Path(arguments.netlist).read_text()))
    logic = {key: count for key, count in counts.items() if not PHYSICAL.match(key[0])}
    cells = sum(logic.values())
    if cells == 0:
        sys.exit(f"vt_check.py: no standard cell in {arguments.netlist}")

    # VT MIX
    slvt = sum(count for (base, flavor), count in logic.items() if flavor == "SL")
    share = 100.0 * slvt / cells
    slvt_sequential = {f"{base}_ASAP7_75t_SL": count for (base, flavor), count in logic.items()
                       if flavor == "SL" and base in sequential}

    # KIT UPDATE
    weakest = sum(count for (base, flavor), count in logic.items() if "xp33" in base)
    banned = weakest + sum(count for name, count in slvt_sequential.items() if "xp33" not in name)

    failures = []
    if share > arguments.max_slvt_percent:
        failures.append(f"SLVT share {share:.2f}% is over {arguments.max_slvt_percent:g}%")
    if slvt_sequential:
        failures.append("SLVT flops, latches or clock gates: "
                        + ", ".join(f"{name} {count}" for name, count in sorted(slvt_sequential.items())))
    if arguments.max_banned is not None and banned > arguments.max_banned:
        failures.append(f"{banned} banned instances, at most {arguments.max_banned} allowed")

    print(f"{arguments.level}: {arguments.netlist}")
    print(f"  standard cells (taps and fillers aside)  {cells}")
    print(f"  SLVT cells                               {slvt} ({share:.2f}%, at most {arguments.max_slvt_percent:g}%)")
    print(f"  SLVT flops, latches, clock gates         {sum(slvt_sequential.values())}")
    print(f"  xp33 cells                               {weakest}")
    print(f"  banned by the kit update                 {banned}")
    for failure in failures:
        print(f"  FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
