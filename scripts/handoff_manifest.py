#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py  hand-off folder and its manifest
# ==========================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys

MANIFEST    = "MANIFEST.tsv"
COLUMNS     = ["path", "bytes", "sha256", "source", "commit", "run"]
EDGE_BYTES  = 65536
CHUNK_BYTES = 1 << 20

# Each kind of file, matched on its hand-off name, and what it must hold.
# Head markers are looked for in the first 64 KiB, tail markers in the last.
# The GDS markers are the stream's HEADER and ENDLIB records. Reports other
# than setup and hold may be empty, since the limit checks list violators
# only.
KINDS = [
    ("*.odb",         "routed database",  [],                    [],                       False),
    ("*.gds",         "GDSII stream",     [b"\x00\x06\x00\x02"], [b"\x00\x04\x04\x00"],    False),
    ("*.lef",         "LEF",              [b"MACRO "],           [b"END LIBRARY"],         False),
    ("*.lib",         "Liberty",          [b"library ("],        [],                       False),
    ("*.def",         "DEF",              [b"DESIGN "],          [b"END DESIGN"],          False),
    ("*.v",           "netlist",          [b"module "],          [b"endmodule"],           False),
    ("*.spef",        "SPEF",             [b"*SPEF"],            [],                       False),
    ("*.sdc",         "SDC",              [b"create_clock"],     [],                       False),
    ("*setup.rpt",    "setup report",     [b"slack ("],          [],                       False),
    ("*hold.rpt",     "hold report",      [b"slack ("],          [],                       False),
    ("*.rpt",         "report",           [],                    [],                       True),
    ("*/compare.log", "trace comparison", [],                    [b"trace_compare: PASS"], False),
    ("*/run.log",     "trace run",        [b"TRACE COMPLETE"],   [],                       False),
    ("*/build.log",   "bench build log",  [],                    [],                       True),
    ("*/trace.txt",   "port trace",       [],                    [],                       False),
    ("*/lanes.txt",   "lane trace",       [],                    [],                       False),
]


class HandoffError(Exception):
    pass


# ------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------

def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise HandoffError("cannot read %s (%s)" % (path, error.strerror))
    entries = []
    seen = set()
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not all(field.strip() == field and field for field in fields):
            raise HandoffError("%s:%d: cannot parse '%s'" % (path, number, line))
        target, source = fields
        name = os.path.normpath(target)
        if os.path.isabs(name) or name.startswith("..") or name == MANIFEST:
            raise HandoffError("%s:%d: %s is not a path inside the hand-off" % (path, number, target))
        if name in seen:
            raise HandoffError("%s:%d: %s is listed twice" % (path, number, target))
        seen.add(name)
        entries.append((name, source))
    if not entries:
        raise HandoffError("%s lists no file" % path)
    return entries


# ------------------------------------------------------------------------
# Content checks
# ------------------------------------------------------------------------

def kind_of(name):
    for pattern, description, head, tail, may_be_empty in KINDS:
        if fnmatch.fnmatch(name, pattern):
            return description, head, tail, may_be_empty
    return None


def check_source(name, source):
    kind = kind_of(name)
    if kind is None:
        return "%s: no check is known for this kind of file" % name
    description, head_markers, tail_markers, may_be_empty = kind
    if not os.path.isfile(source):
        return "%s: %s %s is missing" % (name, description, source)
    size = os.path.getsize(source)
    if size == 0:
        return None if may_be_empty else "%s: %s %s is empty" % (name, description, source)
    try:
        with open(source, "rb") as handle:
            head = handle.read(EDGE_BYTES)
            handle.seek(max(0, size - EDGE_BYTES))
            tail = handle.read(EDGE_BYTES)
    except OSError as error:
        return "%s: cannot read %s (%s)" % (name, source, error.strerror)
    for markers, text, where in ((head_markers, head, "start"), (tail_markers, tail, "end")):
        for marker in markers:
            if marker not in text:
                shown = marker.decode("ascii", "backslashreplace")
                return "%s: %s %s lacks '%s' at its %s" % (name, description, source, shown, where)
    return None


# ------------------------------------------------------------------------
# Checkout
# ------------------------------------------------------------------------

def checkout_commit(root):
    def git(*arguments):
        try:
            result = subprocess.run(["git", "-C", root] + list(arguments),
                                    capture_output=True, text=True, check=False)
        except OSError as error:
            raise HandoffError("cannot run git (%s)" % error.strerror)
        if result.returncode != 0:
            raise HandoffError("git %s failed in %s: %s" % (" ".join(arguments), root, result.stderr.strip()))
        return result.stdout

    commit = git("rev-parse", "--verify", "HEAD").strip()
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        raise HandoffError("git rev-parse gave '%s', not a commit" % commit)
    changed = git("status", "--porcelain", "--untracked-files=no").strip()
    return commit + "-dirty" if changed else commit


# ------------------------------------------------------------------------
# Copy and manifest
# ------------------------------------------------------------------------

def copy_hashed(source, target):
    digest = hashlib.sha256()
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while True:
            chunk = reader.read(CHUNK_BYTES)
            if not chunk:
                break
            digest.update(chunk)
            writer.write(chunk)
    shutil.copystat(source, target)
    size = os.path.getsize(target)
    if size != os.path.getsize(source):
        raise HandoffError("%s changed while it was copied" % source)
    return size, digest.hexdigest()


def write_handoff(entries, out, commit, run):
    staging = out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for name, source in sorted(entries):
        size, digest = copy_hashed(source, os.path.join(staging, name))
        rows.append([name, str(size), digest, source, commit, run])
    with open(os.path.join(staging, MANIFEST), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # The old folder goes only once the new one is complete, and is removed
    # rather than written over, since a build copied with hard links shares
    # its files with the build it came from.
    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)
    return rows


def print_summary(rows, out, commit, run):
    levels = {}
    for name, size, _, _, _, _ in rows:
        level = name.split(os.sep)[0]
        count, total = levels.get(level, (0, 0))
        levels[level] = (count + 1, total + int(size))
    print("%-12s %6s %12s" % ("level", "files", "MB"))
    for level in sorted(levels):
        count, total = levels[level]
        print("%-12s %6d %12.1f" % (level, count, total / 1e6))
    count = sum(value[0] for value in levels.values())
    total = sum(value[1] for value in levels.values())
    print("%-12s %6d %12.1f" % ("total", count, total / 1e6))
    print("handoff_manifest: PASS, %d files, %d bytes in %s, commit %s, run %s" % (
        count, total, os.path.join(out, MANIFEST), commit, run))


def main():
    parser = argparse.ArgumentParser(description="Copy the listed files into a hand-off folder and write its manifest.")
    parser.add_argument("--list", required=True, help="file of 'hand-off path<TAB>source path' lines")
    parser.add_argument("--out", required=True, help="hand-off folder, written anew")
    parser.add_argument("--run", required=True, help="run that made the build, or 'unrecorded'")
    arguments = parser.parse_args()

    run = arguments.run.strip()
    if not run or re.search(r"\s", run):
        sys.exit("handoff_manifest: FAIL, the run '%s' is empty or holds white space" % arguments.run)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        entries = read_list(arguments.list)
        problems = [problem for problem in (check_source(name, source) for name, source in entries) if problem]
        for problem in problems:
            print("handoff_manifest: %s" % problem)
        if problems:
            raise HandoffError("%d of %d listed files are missing or incomplete, nothing was written"
                               % (len(problems), len(entries)))
        commit = checkout_commit(root)
        rows = write_handoff(entries, arguments.out, commit, run)
    except HandoffError as error:
        sys.exit("handoff_manifest: FAIL, %s" % error)
    except OSError as error:
        sys.exit("handoff_manifest: FAIL, %s" % error)

    if commit.endswith("-dirty"):
        print("handoff_manifest: the checkout has uncommitted changes, recorded as %s" % commit)
    if run == "unrecorded":
        print("handoff_manifest: no run was named (HANDOFF_RUN), recorded as unrecorded")
    print_summary(rows, arguments.out, commit, run)


if __name__ == "__main__":
    main()
