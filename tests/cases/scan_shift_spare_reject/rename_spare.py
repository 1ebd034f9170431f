#!/usr/bin/env python3
# Spare flip-flop taken out of the spares

import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()
match = re.search(r"^(\s*SDFH\w+_ASAP7_75t_\w+\s+)(spare_\w+)(\s*\()", text, re.MULTILINE)
if not match:
    sys.exit(f"no spare flip-flop in {source}")

# Rename the first spare flip-flop out of the prefix, or give it a load on
# its output as a change that uses it would.
if mode == "rename":
    text = text[:match.start(2)] + "extra_flop" + text[match.end(2):]
    print(f"Renamed {match.group(2)} to extra_flop in {target}")
elif mode == "use":
    text = text[:match.end(3)] + ".QN(used_spare_q), " + text[match.end(3):]
    print(f"Connected the output of {match.group(2)} to used_spare_q in {target}")
else:
    sys.exit(f"unknown mode {mode}")
open(target, "w").write(text)
