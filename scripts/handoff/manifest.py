#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

NAME = "handoff"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds).astimezone().strftime("%Y-%m-%d %H:%M:%S %Z")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


parser = argparse.ArgumentParser(description="List the hand-off views and check each against its database")
parser.add_argument("--out", required=True, help="manifest file to write")
parser.add_argument("--release", required=True, help="release whose views these are")
parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                    help="sign-off report of a level, whose verdict and inputs are listed")
parser.add_argument("views", nargs="+", metavar="VIEW[=DATABASE]",
                    help="a view, and the database that it must not be older than")
arguments = parser.parse_args()

lines = []
failures = []

# Name the commit
try:
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
except (OSError, RuntimeError) as error:
    commit, changed = None, []
    failures.append(f"no commit to name: {error}")
lines.append(f"Knifefish-LBS release {arguments.release} hand-off views in {os.path.dirname(arguments.out) or '.'}")
if commit:
    tree = f"dirty working tree, {len(changed)} paths changed or untracked" if changed else "clean working tree"
    lines.append(f"Commit {commit} ({tree})")
    lines.extend(f"  {line}" for line in changed)
lines.append(f"Written {stamp(datetime.datetime.now().timestamp())}")
lines.append("")

# Check each view against its database
print(f"{NAME}: checking {len(arguments.views)} views", flush=True)
groups = {}
for entry in arguments.views:
    view, _, database = entry.partition("=")
    groups.setdefault(database, []).append(view)
for database, views in groups.items():
    if not database:
        lines.append("Copied from the working tree")
    elif os.path.isfile(database):
        lines.append(f"Written from {database} ({stamp(os.path.getmtime(database))})")
    else:
        lines.append(f"Written from {database}, which is missing")
        failures.append(f"database {database} is missing")
    rows = []
    for view in views:
        name = os.path.basename(view)
        if not os.path.isfile(view):
            failures.append(f"{name} is missing")
            rows.append((name, "-", "missing", ""))
            continue
        modified = os.path.getmtime(view)
        if database and os.path.isfile(database) and modified < os.path.getmtime(database):
            failures.append(f"{name} is older than {database} ({stamp(modified)} against "
                            f"{stamp(os.path.getmtime(database))})")
        rows.append((name, str(os.path.getsize(view)), stamp(modified), sha256(view)))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    for row in rows:
        cells = [cell.rjust(width) if column == 1 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append(("  " + "  ".join(cells)).rstrip())
    lines.append("")

# List the sign-off verdicts and what changed since
# The reports record a digest of every input that sign-off read, so a view whose source has changed since the run
# shows here. This is a note for the reader and is no part of the check.
if arguments.signoff:
    lines.append("Sign-off runs")
for pair in arguments.signoff:
    level, _, report = pair.partition("=")
    if not os.path.isfile(report):
        lines.append(f"  {level}: no report at {report}")
        continue
    with open(report) as stream:
        recorded = json.load(stream)
    changed_inputs = [path for path, digest in sorted(recorded.get("inputs", {}).items())
                      if not os.path.isfile(path) or sha256(path) != digest]
    verdict = recorded.get("verdict", "no verdict")
    if changed_inputs:
        lines.append(f"  {level}: {verdict} in {report}, on inputs that have changed since: {', '.join(changed_inputs)}")
    else:
        lines.append(f"  {level}: {verdict} in {report}, every recorded input unchanged")

# Report and write the manifest
if lines[-1]:
    lines.append("")
for failure in failures:
    lines.append(f"CHECK FAIL {NAME}: {failure}")
if not failures:
    lines.append(f"CHECK PASS {NAME}: {len(arguments.views)} views, none missing or older than its database")
text = "\n".join(lines) + "\n"
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as stream:
    stream.write(text)
print(text, end="")
print(f"{NAME}: manifest in {arguments.out}")
sys.exit(1 if failures else 0)
