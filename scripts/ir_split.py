#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

PARTITIONS = ("rsq_bank", "rsq_seq")
TOP = "rsq_top"
NETS = ("VDD", "VSS")
PARTITION_LIMIT = 1.5
TOP_LIMIT = 1.0
SUM_LIMIT = 2.5


def drop_percent(log):
    if not log.is_file():
        raise RuntimeError(f"{log} is missing; run 'signoff run' for that level first")
    found = re.findall(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", log.read_text(), re.M)
    if len(found) != 1:
        raise RuntimeError(f"{log}: expected one 'Percentage drop' line, found {len(found)}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-out", default="build/signoff", type=pathlib.Path)
    args = parser.parse_args()

    faults = []
    try:
        drops = {(level, net): drop_percent(args.signoff_out / level / "ir" / f"{net}.log")
                 for level in PARTITIONS + (TOP,) for net in NETS}
    except (RuntimeError, ValueError) as error:
        print(f"ir_split: FAIL {error}")
        return 1

    print(f"{'net':<5}{'bank':>8}{'seq':>8}{'top':>8}{'sum':>8}")
    for net in NETS:
        partition_worst = max(drops[(level, net)] for level in PARTITIONS)
        total = drops[(TOP, net)] + partition_worst
        print(f"{net:<5}{drops[('rsq_bank', net)]:>7.2f}%{drops[('rsq_seq', net)]:>7.2f}%"
              f"{drops[(TOP, net)]:>7.2f}%{total:>7.2f}%")
        for level in PARTITIONS:
            if drops[(level, net)] > PARTITION_LIMIT:
                faults.append(f"{level} {net} {drops[(level, net)]:.2f}% over {PARTITION_LIMIT}%")
        if drops[(TOP, net)] > TOP_LIMIT:
            faults.append(f"{TOP} {net} {drops[(TOP, net)]:.2f}% over {TOP_LIMIT}%")
        if total > SUM_LIMIT:
            faults.append(f"{net} top and worst partition {total:.2f}% over {SUM_LIMIT}%")

    if faults:
        print("ir_split: FAIL " + "; ".join(faults))
        return 1
    print("ir_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
