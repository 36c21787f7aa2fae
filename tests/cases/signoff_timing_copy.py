#!/usr/bin/env python3
# ============================================================================
# signoff_timing_copy.py   Sign-off timing files copied with one fault
# ============================================================================
# python3 tests/cases/signoff_timing_copy.py SIGNOFF_DIR COPY_DIR --drop FILE
# python3 tests/cases/signoff_timing_copy.py SIGNOFF_DIR COPY_DIR --reword FILE
# --reword turns the first library setup or hold time line of FILE into a
# form that no report of the timer has.
import argparse
import os
import re
import shutil
import sys

FILES = ["func/SS/setup.rpt", "func/SS/sta.tsv", "func/FF/hold.rpt", "shift/FF/hold.rpt", "shift/SS/setup.rpt"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("copy_dir")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop")
    fault.add_argument("--reword")
    args = parser.parse_args()

    shutil.rmtree(args.copy_dir, ignore_errors=True)
    for name in FILES:
        source = os.path.join(args.signoff_dir, "timing", name)
        target = os.path.join(args.copy_dir, "timing", name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if name != args.drop:
            shutil.copyfile(source, target)

    if args.reword:
        target = os.path.join(args.copy_dir, "timing", args.reword)
        with open(target) as handle:
            text = handle.read()
        text, count = re.subn(r"library (setup|hold) time\n", r"library \1 time, derated\n", text, count=1)
        if not count:
            sys.exit(f"{target}: no library setup or hold time line")
        with open(target, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
