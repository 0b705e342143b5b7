#!/usr/bin/env python3
"""Hold buffers of a layout against a bound.

Counts the components of a DEF that hold repair put in (instances named
hold<N>, the repair's own names) and fails when a design has more than its
bound. A DEF that can't be read, that has no COMPONENTS section, whose
section ends early or that holds no hold buffer at all fails too: a layout
of the speed grade without any means that the names changed, and its count
can't be trusted.

    check_hold_buffers.py NAME=DEF:BOUND ...
"""
import re
import sys

HOLD = re.compile(r"^\s*- (hold\d+) \S+")


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"can't read: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no whole COMPONENTS section")
    stated = int(section.group(1))
    lines = [line for line in section.group(2).split("\n") if line.lstrip().startswith("- ")]
    if len(lines) != stated:
        raise ValueError(f"COMPONENTS states {stated} components and lists {len(lines)}")
    names = [match.group(1) for match in map(HOLD.match, lines) if match]
    if len(set(names)) != len(names):
        raise ValueError("a hold buffer's name appears twice")
    if not names:
        raise ValueError("no hold buffer (instances named hold<N>)")
    return len(names)


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    failed = False
    for argument in arguments:
        match = re.fullmatch(r"([^=]+)=(.+):(\d+)", argument)
        if not match:
            sys.exit(f"not NAME=DEF:BOUND: {argument}")
        name, path, bound = match.group(1), match.group(2), int(match.group(3))
        try:
            found = count(path)
        except ValueError as error:
            print(f"FAIL {name}: {path}: {error}")
            failed = True
            continue
        if found > bound:
            print(f"FAIL {name}: {found} hold buffers, {found - bound} over the bound of {bound} ({path})")
            failed = True
        else:
            print(f"pass {name}: {found} hold buffers, within the bound of {bound} ({path})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
