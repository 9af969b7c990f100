#!/usr/bin/env python3

import argparse
import gzip
import os
import shutil
import sys
import tempfile
from pathlib import Path

DROPPED = ["fakeregfile_128x64"]
TEXT_SUFFIXES = {".cfg", ".mk", ".tcl", ".lyt", ".lyp", ".json", ".py", ".txt", ".cells", ".lef", ".lib", ".v", ".sv", ".sdc", ".rules", ".lydrc"}


def mentions(data):
    return [name for name in DROPPED if name.encode() in data]


def read_view(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def strip_lines(path):
    kept = []
    removed = []
    for line in path.read_text().splitlines(keepends=True):
        if any(name in line for name in DROPPED):
            removed.append(line.rstrip("\n"))
        else:
            kept.append(line)
    path.write_text("".join(kept))
    return removed


def build(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    staging = Path(tempfile.mkdtemp(prefix=target.name + ".", dir=target.parent))
    record = []

    # COPY WITHOUT THE MACRO'S OWN FILES
    def skip(folder, names):
        gone = [name for name in names if any(macro in name for macro in DROPPED)]
        record.extend(f"removed {Path(folder).relative_to(source) / name}" for name in gone)
        return gone

    shutil.copytree(source, staging / "copy", ignore=skip, symlinks=False)
    platform = staging / "copy"

    # ENTRIES IN COMMON FILES
    for path in sorted(platform.rglob("*")):
        if not path.is_file() or path.suffix not in TEXT_SUFFIXES:
            continue
        if mentions(path.read_bytes()):
            for line in strip_lines(path):
                record.append(f"edited {path.relative_to(platform)}: dropped '{line.strip()}'")

    # PROOF OF ABSENCE
    left = []
    for path in sorted(platform.rglob("*")):
        if path.is_file() and mentions(read_view(path)):
            left.append(str(path.relative_to(platform)))
    if left:
        shutil.rmtree(staging)
        sys.exit("platform: still named in " + ", ".join(left))

    (platform / "DROPPED.txt").write_text("\n".join(record) + "\n")
    if target.exists():
        shutil.rmtree(target)
    os.replace(platform, target)
    shutil.rmtree(staging)
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--target", default="build/platform/asap7")
    arguments = parser.parse_args()

    source = Path(arguments.source).resolve()
    if not (source / "lef").is_dir():
        sys.exit(f"platform: no kit at {source}")
    for line in build(source, Path(arguments.target)):
        print(line)


if __name__ == "__main__":
    main()
