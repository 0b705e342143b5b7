#!/usr/bin/env python3
"""Damaged copy of a DEF for the self-test of check_hold_buffers.py: hold
buffers are added, as copies of the first one under new names, until the
layout has the number given, and the COMPONENTS count follows.

    hold_buffers_damage.py IN.def COUNT OUT.def
"""
import re
import sys

source, wanted, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
text = open(source).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
lines = section.group(2).split("\n")
holds = [line for line in lines if re.match(r"^\s*- hold\d+ ", line)]
if not holds or len(holds) >= wanted:
    sys.exit(f"{source}: {len(holds)} hold buffers, not fewer than {wanted}")
added = [re.sub(r"- hold(\d+) ", lambda match, n=n: f"- hold{9 * 10 ** 7 + n} ", holds[0], count=1)
         for n in range(wanted - len(holds))]
body = section.group(2) + "\n".join(added) + "\n"
count = int(section.group(1)) + len(added)
text = text[:section.start()] + f"COMPONENTS {count} ;\n" + body + text[section.end(2):]
open(target, "w").write(text)
print(f"{target}: {wanted} hold buffers, {len(added)} added")
