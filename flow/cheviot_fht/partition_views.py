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


# Liberty files of each corner, as ORFS lists them for the partition. The
# fakeram views are typical only, so the typical corner adds them itself.
CORNER_VARIABLES = {
    "slow": ["SLOW_LIB_FILES"],
    "fast": ["FAST_LIB_FILES"],
    "typical": ["TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"],
}


def corner_libraries(partition, corner):
    variables = CORNER_VARIABLES[corner]
    result = subprocess.run(
        ["make", "-s", "-f", f"{FLOW_HOME}/Makefile",
         f"DESIGN_CONFIG={ROOT}/flow/{partition}/config.mk",
         f"WORK_HOME={ROOT}/build/{partition}"] + [f"print-{variable}" for variable in variables],
        cwd=ROOT, check=True, capture_output=True, text=True)
    libraries = []
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in variables:
            libraries += value.split()
    return " ".join(libraries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, choices=["fht_lane", "fht_stats"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics of a routed database")
    parser.add_argument("--tree", action="store_true", help="the database has its clock tree but no SPEF")
    parser.add_argument("--mode", default="view")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)

    # One OpenROAD session per corner
    for corner in CORNER_VARIABLES:
        environment = dict(os.environ,
                           FLOW_HOME=FLOW_HOME,
                           FHT_PARTITION=args.partition,
                           FHT_CORNER=corner,
                           FHT_VIEWS_DIR=args.out,
                           FHT_PARTITION_ODB=args.odb,
                           FHT_PARTITION_SPEF=args.spef,
                           FHT_PARTITION_TREE="1" if args.tree else "0",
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
