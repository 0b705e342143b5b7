#!/usr/bin/env python3
"""Manifest of a hand-off set"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import tomllib

MANIFEST = "MANIFEST"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def set_files(root):
    found = []
    for folder, _, names in os.walk(root, followlinks=True):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), root)
            if path != MANIFEST:
                found.append(path)
    return sorted(found)


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def summary_lines(path):
    if not os.path.exists(path):
        return [f"make signoff: no {path}"]
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    head = git("rev-parse", "--short", "HEAD") or "unknown"
    if not lines or lines[0].split(",")[0] != f"commit {head}":
        return [f"make signoff: no summary of this commit ({path} begins '{lines[0] if lines else ''}')"]
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    steps = [line for line in lines if ": pass in " in line or ": FAIL in " in line]
    failed = [line for line in steps if ": FAIL in " in line]
    header = [f"make signoff ({path}, written {written:%Y-%m-%d %H:%M} UTC): {lines[0] if lines else 'empty'}"]
    header.append(f"make signoff steps: {len(steps) - len(failed)} passed, {len(failed)} failed")
    header += [f"make signoff: {line}" for line in failed + [line for line in lines if "SIGNOFF" in line]]
    return header


def write(args):
    root = args.root
    listed = sorted(os.path.normpath(path) for path in args.files)
    present = set_files(root)
    problems = [f"{path}: not part of the set, remove it" for path in sorted(set(present) - set(listed))]
    problems += [f"{path}: missing" for path in sorted(set(listed) - set(present))]
    if problems:
        for problem in problems:
            print(f"handoff manifest: {problem}")
        return 1

    commit = git("rev-parse", "HEAD") or "unknown"
    local = git("status", "--porcelain", "--untracked-files=no")
    now = datetime.datetime.now(datetime.timezone.utc)
    header = [f"Hand-off set {args.name}, written by scripts/handoff_manifest.py; do not edit"]
    header.append(f"commit {commit}{', with local changes' if local else ''}")
    header.append(f"written {now:%Y-%m-%d %H:%M} UTC")
    header += summary_lines(args.summary)
    for report in args.run:
        with open(report) as stream:
            verdict = json.load(stream).get("verdict", "none")
        header.append(f"sign-off run {os.path.dirname(report)}: {verdict}")
    header += args.note
    header.append("path bytes sha256")

    with open(args.out, "w") as stream:
        for line in header:
            stream.write(f"# {line}\n")
        for path in listed:
            full = os.path.join(root, path)
            stream.write(f"{path} {os.path.getsize(full)} {sha256(full)}\n")
    print(f"handoff manifest: {len(listed)} files in {args.out}")
    return 0


def read_manifest(path):
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
                raise ValueError(f"{path}:{number}: not a manifest line: {line.rstrip()}")
            entries[fields[0]] = (int(fields[1]), fields[2])
    if not entries:
        raise ValueError(f"{path}: no files listed")
    return entries


def check(args):
    try:
        expected = read_manifest(args.manifest)
    except (OSError, ValueError) as error:
        print(f"handoff check: {error}")
        return 1
    present = set_files(args.root)
    differences = []
    for path in sorted(set(expected) | set(present)):
        full = os.path.join(args.root, path)
        if path not in present:
            differences.append(f"{path}: missing")
        elif path not in expected:
            differences.append(f"{path}: not in the manifest")
        elif os.path.getsize(full) != expected[path][0]:
            differences.append(f"{path}: {os.path.getsize(full)} bytes, {expected[path][0]} in the manifest")
        elif sha256(full) != expected[path][1]:
            differences.append(f"{path}: sha256 differs")
    for difference in differences:
        print(f"handoff check: {difference}")
    if differences:
        print(f"handoff check: FAIL, {len(differences)} differences between {args.root} and {args.manifest}")
        return 1
    print(f"handoff check: {len(expected)} files of {args.root} match {args.manifest}")
    return 0


def signed(args):
    try:
        with open(args.report) as stream:
            inputs = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff signed: no inputs in {args.report}: {error}")
        return 1
    judged = set(inputs.values())
    failed = 0
    for path in args.files:
        if sha256(path) in judged:
            print(f"handoff signed: {path} is an input of {args.report}")
        else:
            print(f"handoff signed: FAIL, {path} is not among the inputs of {args.report}")
            failed += 1
    return 1 if failed else 0


def config_modes(path, seen=None):
    seen = set() if seen is None else seen
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    modes = list(config.get("mode", []))
    for include in [includes] if isinstance(includes, str) else includes:
        modes += config_modes(include, seen)
    return modes


def constraints(args):
    if args.manifest:
        try:
            listed = read_manifest(args.manifest)
        except (OSError, ValueError) as error:
            print(f"handoff constraints: {error}")
            return 1
        source = args.manifest
    else:
        source = args.root
    problems = []
    compared = 0
    for entry in args.level:
        level, _, config = entry.partition("=")
        try:
            modes = config_modes(config)
        except (OSError, tomllib.TOMLDecodeError) as error:
            problems.append(f"{level}: {config} can't be read: {error}")
            continue
        if not modes:
            problems.append(f"{level}: {config} names no mode")
        for mode in modes:
            files = mode.get("sdc", [])
            path = f"{level}/constraints/{level}.{mode.get('name')}.sdc"
            if len(files) != 1:
                problems.append(f"{path}: {config} names {len(files)} constraint files for mode {mode.get('name')}, not one")
                continue
            if args.manifest:
                digest = listed[path][1] if path in listed else None
            else:
                full = os.path.join(args.root, path)
                digest = sha256(full) if os.path.exists(full) else None
            if digest is None:
                problems.append(f"{path}: missing from {source}")
            elif digest != sha256(files[0]):
                problems.append(f"{path}: differs from {files[0]}, which {config} names")
            else:
                compared += 1
                print(f"handoff constraints: {path} is {files[0]}")
    for problem in problems:
        print(f"handoff constraints: {problem}")
    if problems:
        print(f"handoff constraints: FAIL, {len(problems)} of the constraint files in {source} are not those signed off")
        return 1
    print(f"handoff constraints: {compared} constraint files in {source} are those signed off")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write")
    command.add_argument("root")
    command.add_argument("--name", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--summary", default="build/signoff/summary.txt")
    command.add_argument("--run", action="append", default=[], help="report.json of a sign-off run")
    command.add_argument("--note", action="append", default=[])
    command.add_argument("--files", nargs="+", required=True)
    command.set_defaults(action=write)

    command = commands.add_parser("check")
    command.add_argument("root")
    command.add_argument("--manifest", required=True)
    command.set_defaults(action=check)

    command = commands.add_parser("constraints")
    where = command.add_mutually_exclusive_group(required=True)
    where.add_argument("--root", help="a hand-off set")
    where.add_argument("--manifest", help="a manifest, whose digests stand for the set's files")
    command.add_argument("--level", action="append", required=True, help="LEVEL=CONFIG: a level and its sign-off configuration")
    command.set_defaults(action=constraints)

    command = commands.add_parser("signed")
    command.add_argument("report")
    command.add_argument("files", nargs="+")
    command.set_defaults(action=signed)

    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    sys.exit(main())
