#!/usr/bin/env python3
# Connections of an ECO plan, one per line for the layout script

import json
import sys

plan = json.load(open(sys.argv[1]))
print("# connect\tinstance\tpin\tnet\trole")


def split(pin):
    instance, _, name = pin.rpartition("/")
    return instance, name


# spare outputs onto their new nets, then spare inputs, then the sinks
for net in plan["nets"]:
    print("connect\t{}\t{}\t{}\toutput".format(*split(net["driver"]), net["net"]))
for entry in plan["inputs"]:
    print("connect\t{}\t{}\t{}\tinput".format(*split(entry["pin"]), entry["net"]))
for move in plan["moves"]:
    print("connect\t{}\t{}\t{}\tsink".format(*split(move["pin"]), move["to"]))
