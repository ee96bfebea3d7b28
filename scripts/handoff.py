#!/usr/bin/env python3
# ==============================================================================
# handoff.py
# Hand-off views of the partitions and the block
# ==============================================================================

import argparse
import collections
import hashlib
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "flow", "cheviot_fht"))

from partition_views import FLOW_HOME, corner_libraries  # noqa: E402

TOP        = "cheviot_fht"
PARTITIONS = {"fht_lane": 4, "fht_stats": 1}
MODES      = ("func", "mbist", "shift")
CORNERS    = {"slow": "SS", "typical": "TT", "fast": "FF"}
OPENROAD   = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2"]


class HandoffError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def level_inputs(build, level):
    results = f"{build}/{level}/results/asap7/{level}/base"
    files = {
        "odb": f"{results}/6_final.odb",
        "gds": f"{results}/6_final.gds",
        "netlist": f"{results}/6_final.v",
    }
    for corner, kit in CORNERS.items():
        files[f"spef_{corner}"] = f"{build}/signoff/{level}/parasitics/{kit}.spef"
    for mode in MODES:
        files[f"sdc_{mode}"] = f"{ROOT}/constraints/{level}/{mode}.sdc"
    return files


def input_problems(inputs):
    problems = []
    for level, files in inputs.items():
        for path in files.values():
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                problems.append(f"{level}: {path} is missing or empty")
    if problems:
        return problems

    # Parasitics and GDS of the database of record
    for level, files in inputs.items():
        odb_time = os.path.getmtime(files["odb"])
        for key in ["gds"] + [f"spef_{corner}" for corner in CORNERS]:
            if os.path.getmtime(files[key]) < odb_time:
                problems.append(f"{level}: {files[key]} is older than {files['odb']}")
    top_time = os.path.getmtime(inputs[TOP]["odb"])
    for partition in PARTITIONS:
        if os.path.getmtime(inputs[partition]["odb"]) > top_time:
            problems.append(f"{TOP}: {inputs[TOP]['odb']} is older than the {partition} database it holds")
    return problems


# ------------------------------------------------------------------------------
# Assembled GDS
# ------------------------------------------------------------------------------

def child_counts(layout, cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.cell_inst.size()
    return counts


# The merge joins cells of one name, so a standard cell of the top and of
# both partitions holds each shape three times. Shapes are therefore compared
# by the area they cover, not by count.
def merged_gds_problems(top_gds, partition_gds):
    try:
        import klayout.db as kdb
    except ImportError:
        return ["the klayout module is not available, so the assembled GDS was not checked"]

    merged = kdb.Layout()
    merged.read(top_gds)
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [TOP]:
        return [f"{top_gds} has top cells {tops}, not {TOP}"]

    problems = []
    placed = child_counts(merged, merged.top_cells()[0])
    for partition, count in PARTITIONS.items():
        if placed[partition] != count:
            problems.append(f"{top_gds} places {partition} {placed[partition]} times, not {count}")

    for partition, path in partition_gds.items():
        own = kdb.Layout()
        own.read(path)
        own_top = own.top_cells()[0]
        if own_top.name != partition:
            problems.append(f"{path} has top cell {own_top.name}, not {partition}")
            continue
        differences = []
        for index in [own_top.cell_index()] + list(own_top.called_cells()):
            cell = own.cell(index)
            other = merged.cell(cell.name)
            if other is None:
                differences.append(f"cell {cell.name} is missing")
                continue
            if cell.cell_index() == own_top.cell_index() and child_counts(own, cell) != child_counts(merged, other):
                differences.append(f"cell {cell.name} places other instances")
            for layer in own.layer_indexes():
                info = own.get_info(layer)
                merged_layer = merged.find_layer(info)
                drawn = kdb.Region(cell.shapes(layer))
                assembled = kdb.Region(other.shapes(merged_layer)) if merged_layer is not None else kdb.Region()
                if not (drawn ^ assembled).is_empty():
                    differences.append(f"cell {cell.name} differs on layer {info}")
        if differences:
            problems.append(f"{partition} in {top_gds} is not {path}: {len(differences)} differences, "
                            f"first {'; '.join(differences[:3])}")
    return problems


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def run(command, log, environment=None):
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    if status:
        raise HandoffError(f"{' '.join(command[:2])} ... stopped with status {status}, see {log}")


def session(log, **settings):
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME,
                       **{f"FHT_HANDOFF_{name.upper()}": value for name, value in settings.items()
                          if name != "libraries"},
                       FHT_LIB_FILES=" ".join(settings["libraries"]))
    run(OPENROAD + [f"{ROOT}/scripts/handoff.tcl"], log, environment)


def unique(items):
    return list(dict.fromkeys(items))


# Standard cells, macros and partition views of the block
def block_libraries(out, corner):
    libraries = []
    for partition in PARTITIONS:
        libraries += corner_libraries(partition, corner).split()
    libraries += [f"{out}/{partition}/{partition}_{corner}.lib" for partition in PARTITIONS]
    return unique(libraries)


def label_sdc(path, level, mode, odb):
    with open(path) as handle:
        text = handle.read()
    heading = (f"# {os.path.basename(path)}, generated by scripts/handoff.py from\n"
               f"# constraints/{level}/{mode}.sdc on {odb}\n"
               f"# with its sign-off parasitics (SS). Port budgets count from the\n"
               f"# clock pin of the register nearest the mean clock arrival at this\n"
               f"# level's own registers (partitions and macros left out).\n")
    with open(path, "w") as handle:
        handle.write(heading + text)


def write_sdc(out, level, files, libraries, logs):
    for mode in MODES:
        path = f"{out}/{level}/{level}_{mode}.sdc"
        session(f"{logs}/{level}_{mode}_sdc.log", level=level, task="sdc", mode=mode, out=path,
                odb=files["odb"], spef=files["spef_slow"], corner="slow", libraries=libraries)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"{level} {mode}: no constraints were written")
        label_sdc(path, level, mode, files["odb"])
        print(f"handoff: {level} {mode} constraints written")


def copy(source, target):
    shutil.copyfile(source, target)


# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

def partition_handoff(out, partition, files, logs):
    folder = f"{out}/{partition}"
    os.makedirs(folder, exist_ok=True)

    # LEF and Liberty, one session per corner
    status = subprocess.run(
        [sys.executable, f"{ROOT}/flow/cheviot_fht/partition_views.py", "--partition", partition,
         "--odb", files["odb"], "--spef", files["spef_slow"], "--out", folder],
        cwd=ROOT, env=dict(os.environ, FLOW_HOME=FLOW_HOME)).returncode
    for corner in CORNERS:
        view_log = f"{folder}/{partition}_{corner}.log"
        if os.path.exists(view_log):
            shutil.move(view_log, f"{logs}/{partition}_{corner}_views.log")
    if status:
        raise HandoffError(f"{partition}: partition_views.py stopped with status {status}, see {logs}")
    for view in [f"{partition}.lef"] + [f"{partition}_{corner}.lib" for corner in CORNERS]:
        if not os.path.isfile(f"{folder}/{view}"):
            raise HandoffError(f"{partition}: partition_views.py wrote no {view}")

    copy(files["gds"], f"{folder}/{partition}.gds")
    copy(files["netlist"], f"{folder}/{partition}.v")
    for corner in CORNERS:
        copy(files[f"spef_{corner}"], f"{folder}/{partition}_{corner}.spef")

    write_sdc(out, partition, files, corner_libraries(partition, "slow").split(), logs)


def top_handoff(out, inputs, instances, logs):
    files = inputs[TOP]
    folder = f"{out}/{TOP}"
    os.makedirs(folder, exist_ok=True)

    copy(files["gds"], f"{folder}/{TOP}.gds")
    copy(files["netlist"], f"{folder}/{TOP}.v")
    for partition in PARTITIONS:
        copy(inputs[partition]["netlist"], f"{folder}/{partition}.v")

    # SPEF of each partition instance, for read_spef -path
    for corner in CORNERS:
        copy(files[f"spef_{corner}"], f"{folder}/{TOP}_{corner}.spef")
        for instance, partition in instances.items():
            os.symlink(f"../{partition}/{partition}_{corner}.spef", f"{folder}/{instance}_{corner}.spef")

    write_sdc(out, TOP, files, block_libraries(out, "slow"), logs)

    # Block views, one session per corner
    for corner in CORNERS:
        session(f"{logs}/{TOP}_{corner}_views.log", level=TOP, task="views", mode="func", out=folder,
                odb=files["odb"], spef=files[f"spef_{corner}"], corner=corner,
                libraries=block_libraries(out, corner))
        print(f"handoff: {TOP} {corner} views written")
    for view in [f"{TOP}.lef"] + [f"{TOP}_{corner}.lib" for corner in CORNERS]:
        if not os.path.isfile(f"{folder}/{view}"):
            raise HandoffError(f"{TOP}: no {view} was written")


def partition_instances(netlist):
    instances = {}
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in PARTITIONS:
                instances[words[1].rstrip("(")] = words[0]
    counts = collections.Counter(instances.values())
    if dict(counts) != PARTITIONS:
        raise HandoffError(f"{netlist} instantiates {dict(counts)}, not {PARTITIONS}")
    return dict(sorted(instances.items()))


def write_manifest(out, inputs, instances):
    sources = {}
    for level, files in inputs.items():
        sources[f"{level}/{level}.gds"] = files["gds"]
        sources[f"{level}/{level}.v"] = files["netlist"]
        for corner in CORNERS:
            sources[f"{level}/{level}_{corner}.spef"] = files[f"spef_{corner}"]
    for partition in PARTITIONS:
        sources[f"{TOP}/{partition}.v"] = inputs[partition]["netlist"]

    lines = ["# manifest.txt, generated by scripts/handoff.py",
             "# file  bytes  sha256  source"]
    for folder, _, names in sorted(os.walk(out)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, out)
            if relative == "manifest.txt" or relative.startswith("logs"):
                continue
            if os.path.islink(path):
                lines.append(f"{relative}  link  {os.readlink(path)}")
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            source = sources.get(relative, "written here")
            lines.append(f"{relative}  {os.path.getsize(path)}  {digest.hexdigest()}  {source}")
    for instance, partition in instances.items():
        lines.append(f"# read_spef -path {instance} {TOP}/{instance}_<corner>.spef ({partition})")
    with open(f"{out}/manifest.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=f"{ROOT}/build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    out = os.path.abspath(args.out)

    inputs = {level: level_inputs(build, level) for level in list(PARTITIONS) + [TOP]}
    problems = input_problems(inputs)
    if not problems:
        problems = merged_gds_problems(inputs[TOP]["gds"],
                                       {partition: inputs[partition]["gds"] for partition in PARTITIONS})
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("handoff: FAIL")
        return 1
    print(f"handoff: {TOP} GDS holds the partitions' own GDS")

    # Outputs of an earlier hand-off
    for name in list(PARTITIONS) + [TOP, "logs", "manifest.txt"]:
        path = f"{out}/{name}"
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)
    logs = f"{out}/logs"
    os.makedirs(logs)

    try:
        instances = partition_instances(inputs[TOP]["netlist"])
        for partition in PARTITIONS:
            partition_handoff(out, partition, inputs[partition], logs)
        top_handoff(out, inputs, instances, logs)
        write_manifest(out, inputs, instances)
    except (HandoffError, subprocess.CalledProcessError, OSError) as error:
        print(f"FAIL {error}")
        print("handoff: FAIL")
        return 1
    print(f"handoff: PASS, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
