#!/usr/bin/env python3
# ==============================================================================
# partition_views.py
# Writes a partition's LEF and per-corner Liberty views
# ==============================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def corner_libraries(partition, corner):
    variable = f"{corner.upper()}_LIB_FILES"
    result = subprocess.run(
        ["make", "-s", "-f", f"{FLOW_HOME}/Makefile",
         f"DESIGN_CONFIG={ROOT}/flow/{partition}/config.mk",
         f"WORK_HOME={ROOT}/build/{partition}", f"print-{variable}"],
        cwd=ROOT, check=True, capture_output=True, text=True)
    line = [text for text in result.stdout.splitlines() if text.startswith(f"{variable}:")][-1]
    return line.split(":", 1)[1].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, choices=["fht_lane", "fht_stats"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    # One OpenROAD session per corner
    for corner in ("slow", "fast"):
        environment = dict(os.environ,
                           FLOW_HOME=FLOW_HOME,
                           FHT_PARTITION=args.partition,
                           FHT_CORNER=corner,
                           FHT_VIEWS_DIR=args.out,
                           FHT_PARTITION_ODB=args.odb,
                           FHT_PARTITION_SDC=f"constraints/{args.partition}/{args.mode}.sdc",
                           FHT_LIB_FILES=corner_libraries(args.partition, corner))
        log = f"{args.out}/{args.partition}_{corner}.log"
        with open(log, "w") as out:
            status = subprocess.run(
                ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                 f"{ROOT}/flow/cheviot_fht/partition_views.tcl"],
                cwd=ROOT, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
        if status:
            sys.exit(f"partition_views: {args.partition} {corner} failed, see {log}")
        print(f"partition_views: {args.partition} {corner} written")


if __name__ == "__main__":
    main()
