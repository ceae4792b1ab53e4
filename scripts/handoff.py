#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

FIGURES = [
    "setup_slack_", "hold_slack_", "synth_cells", "placed_cells", "die_width_um", "die_height_um",
    "die_area_um2", "utilisation_pct", "power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv",
    "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "router_violations", "drc_violations",
]
SIGNOFF_FILES = [
    "report.json",
    "timing/*/*/setup.rpt",
    "timing/*/*/hold.rpt",
    "timing/*/*/max_slew.rpt",
    "timing/*/*/max_capacitance.rpt",
    "timing/*/*/max_fanout.rpt",
    "timing/*/*/max_skew.rpt",
    "timing/*/*/min_period.rpt",
    "ir/*.voltage.csv",
    "ir/*.current.csv",
    "ir/*.log",
    "power/power.log",
]


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--view-check", required=True)
parser.add_argument("--judged", nargs="+", required=True,
                    help="layout files that the sign-off must have read, as PATH or as NAME=PATH where NAME is "
                         "the file's path in the sign-off's run")
parser.add_argument("--out", required=True)
parser.add_argument("--commit", help="the sources' commit, for a copy that is not a checkout")
args = parser.parse_args()

problems = []
report_path = os.path.join(args.signoff, "report.json")
if not os.path.isfile(report_path):
    sys.exit(f"handoff: no sign-off report at {report_path}")
with open(report_path) as file:
    report = json.load(file)
for entry in args.judged:
    name, _, path = entry.rpartition("=")
    name = name or path
    judged = report.get("inputs", {}).get(name)
    if judged is None:
        problems.append(f"the sign-off report did not read {name}")
    elif not os.path.isfile(path) or judged != digest(path):
        problems.append(f"{path} is not the file that the sign-off read as {name}")
if report.get("verdict") != "PASS":
    problems.append(f"the sign-off verdict is {report.get('verdict')}, not PASS")
checks = sorted(path for path in glob.glob(os.path.join(args.view_check, "*.txt"))
                if re.fullmatch(r"views|slacks_[a-z]+_[a-z]+|sdc_[a-z]+", os.path.basename(path)[:-4])
                and "broken" not in path)
if not checks:
    problems.append(f"no view check results in {args.view_check}")
for path in checks:
    with open(path) as file:
        if "check_views: PASS" not in file.read():
            problems.append(f"{path} does not end in PASS")
if problems:
    for problem in problems:
        print(f"handoff: {problem}")
    sys.exit(1)

if os.path.isdir(args.out):
    shutil.rmtree(args.out)
files = []
for path in sorted(glob.glob(os.path.join(args.views, "*"))):
    if os.path.isfile(path) and not path.endswith((".log", ".digest")):
        files.append((path, os.path.join("views", os.path.basename(path))))
files.append((args.database, os.path.join("database", os.path.basename(args.database))))
for pattern in SIGNOFF_FILES:
    found = sorted(glob.glob(os.path.join(args.signoff, pattern)))
    if not found:
        sys.exit(f"handoff: the sign-off report has no {pattern}")
    for path in found:
        files.append((path, os.path.join("signoff", os.path.relpath(path, args.signoff))))
for path in checks:
    files.append((path, os.path.join("view_check", os.path.basename(path))))

for source, target in files:
    os.makedirs(os.path.dirname(os.path.join(args.out, target)), exist_ok=True)
    shutil.copyfile(source, os.path.join(args.out, target))

if args.commit:
    commit = args.commit
else:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    if changed.strip():
        commit += " with local changes"
with open(os.path.join(args.out, "MANIFEST.txt"), "w") as manifest:
    manifest.write(f"revision {args.revision}\n")
    manifest.write(f"commit {commit}\n")
    manifest.write(f"signoff {report.get('version')} verdict {report.get('verdict')}\n")
    figures = report.get("figures", {})
    for name in sorted(figures):
        if any(name == wanted or wanted.endswith("_") and name.startswith(wanted) for wanted in FIGURES):
            manifest.write(f"figure {name} {figures[name]}\n")
    for _, target in files:
        path = os.path.join(args.out, target)
        manifest.write(f"file {target} {os.path.getsize(path)} {digest(path)}\n")
print(f"handoff: {args.out}: {len(files)} files, sign-off {report.get('verdict')}, commit {commit}")
