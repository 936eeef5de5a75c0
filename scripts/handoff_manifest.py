# =============================================================================
# handoff_manifest.py
# Manifest of the hand-off views and their read-back
# =============================================================================

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("mgt_slice", "mgt_top")
COLUMNS = ("level", "kind", "corner_or_mode", "file", "bytes", "sha256", "commit", "run",
           "database", "estimate", "read_back", "result")

# Views whose figures rest on the typical-only fakeram_256x64 model
ESTIMATED_KINDS = ("liberty", "sdc")


def latest_run(level):
    """Last run of a level in the run table that reached GDS."""
    short = {"slice": "slice", "top": "top", "mgt_slice": "slice", "mgt_top": "top"}[level]
    rows = []
    for line in open("runs/runs.rst"):
        found = re.match(r"^\s*\* - (.*)$", line)
        if found:
            rows.append([found.group(1).strip()])
            continue
        found = re.match(r"^\s+- (.*)$", line)
        if found and rows:
            rows[-1].append(found.group(1).strip())
    runs = [row[0] for row in rows if len(row) > 2 and row[1] == short and re.match(r"^GDS(,|$)", row[2])]
    return runs[-1] if runs else "unknown"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        return "unknown"
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    dirty = status.returncode or status.stdout.strip()
    return head.stdout.strip() + ("-dirty" if dirty else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(level, name):
    """Kind and corner or mode of a hand-off file, from its name."""
    patterns = [
        (r"%s\.gds$", "gds", ""),
        (r"%s\.lef$", "lef", ""),
        (r"%s\.v$", "netlist", ""),
        (r"%s_lvs\.v$", "netlist_supplies", ""),
        (r"%s_(slow|typical|fast)\.lib$", "liberty", None),
        (r"%s_(slow|fast)\.spef$", "spef", None),
        (r"%s_(func|bist|shift)\.sdc$", "sdc", None),
        (r"%s_scan_chains\.txt$", "scan_chains", ""),
    ]
    for pattern, kind, fixed in patterns:
        found = re.match(pattern % level, name)
        if found:
            return kind, fixed if fixed is not None else found.group(1)
    return None, ""


def check_result(log):
    """PASS or FAIL with the check's own summary. A missing log, a missing
    verdict or a tool that stopped with an error is a failure."""
    if not os.path.exists(log):
        return "FAIL", "no log %s" % log
    text = open(log, errors="replace").read()
    verdicts = re.findall(r"^handoff_check: (PASS|FAIL) ?(.*)$", text, re.MULTILINE)
    status = re.findall(r"^handoff_status: (\d+)$", text, re.MULTILINE)
    if not verdicts:
        return "FAIL", "no verdict in %s" % log
    if not status:
        return "FAIL", "no exit status in %s" % log
    verdict, detail = verdicts[-1]
    if verdict == "PASS" and status[-1] != "0":
        return "FAIL", "exit status %s after: %s" % (status[-1], detail)
    return verdict, detail


def read_back(work, level, kind, corner):
    """What read the view back, and its result."""
    logs = os.path.join(work, "readback")
    place = ("OpenROAD: one-instance placement, check_placement, LEF and Liberty pins, "
             "timing into and from the block at slow, typical and fast")
    if kind == "gds":
        return ("KLayout: top cell, bounding box against the LEF SIZE, empty cells",
                check_result(os.path.join(logs, "%s_gds.log" % level)))
    if kind in ("lef", "liberty"):
        return place, check_result(os.path.join(logs, "%s_place.log" % level))
    if kind == "spef":
        return ("OpenSTA: read_spef on the final netlist, report_parasitic_annotation",
                check_result(os.path.join(logs, "%s_spef_%s.log" % (level, corner))))
    if kind == "netlist":
        slow = check_result(os.path.join(logs, "%s_spef_slow.log" % level))
        return ("OpenSTA: read_verilog and link_design, in the SPEF read-back",
                (slow[0], "linked, as the slow SPEF read-back shows" if slow[0] == "PASS" else slow[1]))
    if kind == "netlist_supplies":
        return "not read back", ("NOT READ", "no LVS run on the hand-off netlist")
    if kind == "sdc":
        return ("OpenSTA: read_sdc on the final netlist and the slow SPEF, no warning allowed",
                check_result(os.path.join(logs, "%s_sdc_%s.log" % (level, corner))))
    return "not read back", ("NOT READ", "copied from the placement stage's chain file")


def write(arguments):
    runs = {"mgt_slice": arguments.slice_run, "mgt_top": arguments.top_run}
    databases = {"mgt_slice": arguments.slice_database, "mgt_top": arguments.top_database}
    revision = commit()
    rows = []
    failed = []
    for level in LEVELS:
        folder = os.path.join(arguments.handoff, level)
        names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        if not names:
            failed.append("%s: no views in %s" % (level, folder))
        for name in names:
            path = os.path.join(folder, name)
            kind, corner = classify(level, name)
            if kind is None:
                failed.append("%s: unknown view %s" % (level, name))
                kind = "unknown"
            tool, (result, detail) = read_back(arguments.work, level, kind, corner)
            if result == "FAIL":
                failed.append("%s %s: %s" % (level, name, detail))
            rows.append({
                "level": level,
                "kind": kind,
                "corner_or_mode": corner,
                "file": os.path.relpath(path, arguments.handoff),
                "bytes": os.path.getsize(path),
                "sha256": sha256(path),
                "commit": revision,
                "run": runs[level],
                "database": databases[level],
                "estimate": "estimate: typical-only fakeram_256x64 model" if kind in ESTIMATED_KINDS else "",
                "read_back": tool,
                "result": "%s: %s" % (result, detail) if detail else result,
            })

    with open(arguments.manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    counts = {}
    for row in rows:
        verdict = row["result"].split(":")[0]
        counts[verdict] = counts.get(verdict, 0) + 1
    print("handoff_manifest: %d files, %s, in %s" % (
        len(rows), ", ".join("%d %s" % (count, verdict) for verdict, count in sorted(counts.items())),
        arguments.manifest))
    for failure in failed:
        print("handoff_manifest: FAIL %s" % failure)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("latest-run")
    run.add_argument("level")
    manifest = commands.add_parser("write")
    manifest.add_argument("--handoff", required=True)
    manifest.add_argument("--work", required=True)
    manifest.add_argument("--manifest", required=True)
    manifest.add_argument("--slice-run", required=True)
    manifest.add_argument("--top-run", required=True)
    manifest.add_argument("--slice-database", required=True)
    manifest.add_argument("--top-database", required=True)
    arguments = parser.parse_args()
    if arguments.command == "latest-run":
        print(latest_run(arguments.level))
        return 0
    return write(arguments)


if __name__ == "__main__":
    sys.exit(main())
