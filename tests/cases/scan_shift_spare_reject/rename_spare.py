#!/usr/bin/env python3
# Spare flip-flop renamed out of the spares' prefix

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Rename the first spare flip-flop, so that it stands outside the chains
# under a name that the prefix does not cover.
match = re.search(r"^(\s*SDFH\w+_ASAP7_75t_\w+\s+)(spare_\w+)(\s*\()", text, re.MULTILINE)
if not match:
    sys.exit(f"no spare flip-flop in {source}")
text = text[:match.start(2)] + "extra_flop" + text[match.end(2):]
open(target, "w").write(text)
print(f"Renamed {match.group(2)} to extra_flop in {target}")
