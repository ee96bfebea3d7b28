#!/usr/bin/env python3
# ==============================================================================
# flat_excerpt.py
# Flat timing excerpts per mode and corner
# ==============================================================================

import argparse
import os
import re
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
SLACK_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def excerpt(folder, mode, corner, run):
    session = f"{mode}-{corner}"
    summary_path = os.path.join(folder, f"{session}.txt")
    paths_path = os.path.join(folder, f"{session}.paths.rpt")
    rc_path = os.path.join(folder, f"{session}.rc")
    for path in (summary_path, paths_path, rc_path):
        if not os.path.isfile(path):
            raise ValueError(f"{session}: no {path}")
    with open(rc_path) as handle:
        rc = handle.read().strip()
    with open(summary_path) as handle:
        summary = [line.rstrip("\n") for line in handle if line.strip()]
    with open(paths_path) as handle:
        paths = [line.rstrip("\n") for line in handle]

    # One setup and one hold path, each ending in its slack line
    kinds = [line.split(":", 1)[1].strip() for line in paths if line.startswith("Path Type:")]
    slacks = [SLACK_LINE.match(line) for line in paths]
    slacks = [match.group(1) for match in slacks if match]
    if sorted(kinds) != ["max", "min"] or len(slacks) != 2:
        raise ValueError(f"{session}: {paths_path} holds path types {kinds} and {len(slacks)} slack lines, "
                         "not one setup and one hold path")
    if not summary or not any(" setup " in line for line in summary) or not any(" hold " in line for line in summary):
        raise ValueError(f"{session}: {summary_path} has no setup or hold line")

    lines = [
        f"Flat timing, mode {mode}, corner {corner}, run {run}",
        f"Written by scripts/flat_excerpt.py from scripts/flat_timing.sh's session {session}"
        f" (exit status {rc}). Do not edit.",
        "",
        "Summary",
        "-------",
    ]
    lines += summary
    lines += ["", "Worst setup and hold paths", "--------------------------"]
    lines += paths
    return "\n".join(lines).rstrip() + "\n", rc == "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="flat timing output folder")
    parser.add_argument("--run", required=True, help="run name for the headers")
    parser.add_argument("--output", required=True, help="folder for the excerpts")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        print("FAIL  flat_excerpt: no run name")
        return 1

    texts = {}
    passed = 0
    try:
        for mode in MODES:
            for corner in CORNERS:
                texts[f"{mode}-{corner}"], clean = excerpt(arguments.input, mode, corner, arguments.run)
                passed += clean
    except (OSError, ValueError) as error:
        print(f"FAIL  flat_excerpt: {error}")
        return 1

    os.makedirs(arguments.output, exist_ok=True)
    for session, text in texts.items():
        with open(os.path.join(arguments.output, f"{session}.rpt"), "w") as handle:
            handle.write(text)
    print(f"NOTE  flat_excerpt: {len(texts)} excerpts of run {arguments.run} in {arguments.output}, "
          f"{passed} of {len(texts)} sessions without a miss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
