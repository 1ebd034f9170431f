#!/usr/bin/env python3
# Generated case folders against the model

import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import asm  # noqa: E402
import cluster  # noqa: E402
import estimate  # noqa: E402
import gen_cg  # noqa: E402

passed = 0
failed = 0


def report(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print("pass %s" % name)
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


for case, revision in (("cg", "A0"), ("fpvec", "A0"), ("b0_loops", "B0")):
    folder = os.path.join(ROOT, "tests", "cases", case)
    print("checking %s" % case)
    programs, images, edge_inputs = cluster.load_case(folder, revision)
    violations = cluster.check_rules(programs, asm.LINK_FIFO_DEPTH)
    report("%s rules" % case, not violations, violations)

    # Rerun the model and compare every file it writes
    model = cluster.Cluster(programs, images, edge_inputs=edge_inputs, revision=revision)
    model.run()
    for index, tile in enumerate(model.tiles):
        prefix = os.path.join(folder, "tile%d" % index)
        report("%s tile %d cmem image" % (case, index),
               asm.read_hex(prefix + ".cmem.hex", asm.CMEM_WORDS) == programs[index].words())
        report("%s tile %d expected omem" % (case, index),
               asm.read_hex(prefix + ".expect.hex", asm.OMEM_WORDS) == tile.omem)
        report("%s tile %d halted" % (case, index), tile.halted)
    report("%s network sums" % case, asm.read_hex(os.path.join(folder, "net.hex")) == model.net)
    report("%s broadcast words" % case, asm.read_hex(os.path.join(folder, "bcast.hex")) == model.bcast)
    for name in cluster.EDGE_NAMES:
        path = os.path.join(folder, "edge_out_%s.hex" % name)
        if os.path.exists(path) or name in model.edge_out:
            report("%s words out on %s" % (case, name),
                   os.path.exists(path) and asm.read_hex(path) == model.edge_out.get(name), name)
    report("%s nothing left in a FIFO" % case, not model.leftovers(), model.leftovers())

# Estimate the CG case again at the testbench's mean network delay
print("estimating cg")
folder = os.path.join(ROOT, "tests", "cases", "cg")
recorded = {}
with open(os.path.join(folder, "case.txt")) as handle:
    for line in handle:
        if not line.startswith("#") and line.strip():
            key, _, value = line.partition(" ")
            recorded[key] = value.strip()
timing = estimate.run_case(folder, estimate.DEFAULT_NETWORK_DELAY)
rate = min(estimate.issue_rates(timing))
report("cg estimate matches case.txt", "%.1f" % (100 * rate) == recorded.get("estimated_issue_pct"),
       "%.1f%% against %s" % (100 * rate, recorded.get("estimated_issue_pct")))
report("cg estimated issue at least %.0f%% on every tile" % (100 * gen_cg.ISSUE_MARGIN), rate >= gen_cg.ISSUE_MARGIN,
       "%.1f%%" % (100 * rate))
report("cg estimated cycles within %d" % gen_cg.CYCLE_BUDGET,
       max(tile.active for tile in timing) <= gen_cg.CYCLE_BUDGET)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
