"""Each sign-off target runs the layout checks of what it signs off.

The sign-off's DRC reads a draw of windows of a large die and passes over
gaps at short edges, so the gap check (make gap-checks) and, at a top, the
partition views check (make abstract-checks) stand in for its spacing rules.
This check reads make's database (make -pq .DEFAULT, which runs no recipe)
and finds every target whose recipe signs off a configuration: a run of
signoff-run-NAME or signoff-release-NAME, or a `$(SIGNOFF) run
signoff/NAME.toml` without --only or --early. The configurations that the
prerequisites of signoff-run-NAME sign off (signoff-run-cluster needs
signoff-run-pe_tile) count too. Each such target must name $(call layout_checks,LIST) in its
recipe with every one of those configurations in LIST, and layout_checks
must name both checks.

It reads the lists of $(VAR) and $(foreach V,$(VAR),signoff-run-$(V)); a
configuration that it cannot read to a name is a fault, not a pass.

usage: signoff_targets.py [--makefile FILE]   (run from the project's root)
Exit 0 when every sign-off target names its checks, 1 on a fault, 2 when
make's database could not be read.
"""

import argparse
import re
import subprocess
import sys

RUN = re.compile(r"signoff-(?:run|release)-([A-Za-z0-9_]+)")
FOREACH = re.compile(r"\$\(foreach (\w+),([^,]+),signoff-(?:run|release)-\$\(\1\)\)")
DIRECT = re.compile(r"\$\(SIGNOFF\) run signoff/(\S+)\.toml([^;\n]*)")
CALL = re.compile(r"\$\(call layout_checks,([^()]*(?:\$\(\w+\)[^()]*)*)\)")
REFERENCE = re.compile(r"\$\((\w+)\)")


def read_database(makefile):
    """(variables, rules) of make's database: {name: value}, {target: (prerequisites, recipe)}."""
    command = ["make", "--no-print-directory", "-pq", "-f", makefile, ".DEFAULT"]
    result = subprocess.run(command, capture_output=True, text=True)
    if "# Make data base" not in result.stdout or "# Files" not in result.stdout:
        raise RuntimeError(f"make -pq gave no database (exit {result.returncode}): {result.stderr.strip()[-400:]}")
    variables, rules = {}, {}
    section, target = None, None
    for line in result.stdout.splitlines():
        if line.startswith("# Variables"):
            section, target = "variables", None
        elif line.startswith("# Files"):
            section, target = "files", None
        elif line.startswith("# ") and line.endswith("Implicit Rules"):
            section, target = "implicit", None
        elif section == "variables" and not line.startswith("#"):
            match = re.match(r"^([A-Za-z0-9_.-]+) :?= ?(.*)$", line)
            if match:
                variables[match.group(1)] = match.group(2)
        elif section == "files":
            if line.startswith("\t") and target is not None:
                rules[target][1].append(line[1:])
            elif line and not line.startswith("#") and not line.startswith("\t"):
                match = re.match(r"^([^:\s][^:]*?):{1,2}(?:\s(.*))?$", line)
                if match and "%" not in match.group(1) and "=" not in match.group(1):
                    target = match.group(1)
                    rules[target] = (match.group(2) or "").split(), []
                else:
                    target = None
            elif not line:
                target = None
    return variables, {name: (prerequisites, "\n".join(recipe)) for name, (prerequisites, recipe) in rules.items()}


def expand(text, variables, depth=0):
    """Names in TEXT, with $(VAR) read from the database; None where a reference stays unread."""
    if depth > 8:
        return None
    words = []
    for word in text.split():
        if "$" not in word:
            words.append(word)
            continue
        whole = REFERENCE.fullmatch(word)
        if not whole or whole.group(1) not in variables:
            return None
        inner = expand(variables[whole.group(1)], variables, depth + 1)
        if inner is None:
            return None
        words.extend(inner)
    return words


def signed_off(recipe, rules, variables):
    """(configurations that RECIPE signs off, references it could not read)."""
    configs, unread = set(), []
    rest = recipe
    for match in FOREACH.finditer(recipe):
        names = expand(match.group(2), variables)
        if names is None:
            unread.append(match.group(0))
        else:
            configs.update(names)
    rest = FOREACH.sub("", recipe)
    configs.update(RUN.findall(rest))
    # the configurations that the make targets' prerequisites sign off
    pending = list(configs)
    while pending:
        name = pending.pop()
        for kind in ("run", "release"):
            for prerequisite in rules.get(f"signoff-{kind}-{name}", ((), ""))[0]:
                match = RUN.fullmatch(prerequisite)
                if match and match.group(1) not in configs:
                    configs.add(match.group(1))
                    pending.append(match.group(1))
    # runs of the command itself, which have no prerequisites
    for match in DIRECT.finditer(rest):
        name, options = match.groups()
        if "--only" in options or "--early" in options:
            continue
        if "$" in name:
            unread.append(match.group(0))
        else:
            configs.add(name)
    return configs, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--makefile", default="Makefile")
    args = parser.parse_args()
    try:
        variables, rules = read_database(args.makefile)
    except (OSError, RuntimeError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"sign-off targets of {args.makefile}: {len(rules)} targets in make's database")
    faults = []
    definition = variables.get("layout_checks", "")
    for check in ("gap-check-", "abstract-check-"):
        if check not in definition:
            faults.append(f"layout_checks does not name {check}")
            print(f"FAIL layout_checks does not name {check}: {definition or 'not defined'}")
    targets = 0
    for target in sorted(rules):
        if target.startswith("signoff-run-") or target.startswith("signoff-release-"):
            continue
        recipe = rules[target][1]
        configs, unread = signed_off(recipe, rules, variables)
        if unread:
            faults.append(target)
            print(f"FAIL {target}: could not read the configurations of {'; '.join(unread)}")
            continue
        if not configs:
            continue
        targets += 1
        checked, calls = set(), CALL.findall(recipe)
        for argument in calls:
            names = expand(argument, variables)
            if names is None:
                faults.append(target)
                print(f"FAIL {target}: could not read the configurations of $(call layout_checks,{argument})")
                break
            checked.update(names)
        else:
            missing = sorted(configs - checked)
            if not calls:
                faults.append(target)
                print(f"FAIL {target}: signs off {' '.join(sorted(configs))} and runs no layout checks")
            elif missing:
                faults.append(target)
                print(f"FAIL {target}: signs off {' '.join(sorted(configs))}, and its layout checks leave out {' '.join(missing)}")
            else:
                print(f"PASS {target}: signs off {' '.join(sorted(configs))} and runs the layout checks of each")
    if targets == 0:
        print("FAIL no target signs off a configuration")
        return 1
    if faults:
        print(f"FAIL sign-off targets: {len(faults)} faults in {targets} targets")
        return 1
    print(f"PASS sign-off targets: {targets} targets run the layout checks of what they sign off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
