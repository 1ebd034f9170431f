#!/usr/bin/env python3
"""SRAM clock gate without test enable"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--gate", default="u_omem2.u_gate.u_icg")
    arguments = parser.parse_args()

    # find the gate's instance and its SE connection
    text = pathlib.Path(arguments.source).read_text()
    instance = re.compile(r"(\bICG\w+\s+\\" + re.escape(arguments.gate) + r"\s*\([^;]*?\.SE\()([^)]*)(\))")
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        print(f"FAIL {len(matches)} clock gates named {arguments.gate} with an SE pin in {arguments.source}")
        sys.exit(1)
    match = matches[0]

    # Tie SE low and write the copy. The macro is then clocked in shift only
    # in the cycles in which ENA happens to be high.
    print(f"Tying {arguments.gate}/SE low, was {match.group(2)}, in a copy of {arguments.source}")
    copy = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    pathlib.Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.copy).write_text(copy)
    print(f"Wrote {arguments.copy}")


if __name__ == "__main__":
    main()
