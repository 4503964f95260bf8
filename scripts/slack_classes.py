#!/usr/bin/env python3
# endpoints of one mode and corner grouped by the unit or port that their
# paths join, from the sign-off timing table (timing/MODE/CORNER/sta.tsv)
import argparse
import collections
import re
import sys

PORTS = (("m0_", "m0 port"), ("m1_", "m1 port"), ("desc_", "descriptor port"), ("rec_", "record port"),
         ("hbi_", "host bus input"), ("hbo_", "host bus output"), ("ring_", "ring port"), ("scan_", "scan port"))

UNITS = (("u_aligner", "rotator"), ("product", "multiplier columns"), ("g_column", "accumulator and bypass"),
         ("u_retire_scoreboard", "scoreboard"), ("u_stage_buffer", "staging buffer"), ("u_parity_drain", "parity drain"),
         ("u_read_issuer", "read issuer"), ("u_desc_queue", "descriptor queue"), ("u_data_writer", "data writer"),
         ("u_host_bus_pipe", "host bus stages"))


def endpoint_class(end, start):
    if "u_macro" in end:
        return "memory write"
    if "u_macro" in start:
        return "memory read"
    for prefix, name in PORTS:
        if end.startswith(prefix) or start.startswith(prefix):
            return name
    if "u_ring_node" in end + start or "u_config_sync" in end + start:
        return "ring crossing and configuration"
    for part, name in UNITS:
        if part in end:
            return name
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--check", choices=("setup", "hold"), default="setup")
parser.add_argument("--below-ps", type=float, default=50.0)
args = parser.parse_args()

worst = {}
below = collections.Counter()
read = 0
with open(args.table) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"slack classes: cannot read line: {line.strip()}")
        if fields[2] != args.check:
            continue
        read += 1
        slack_ps = float(fields[4]) * 1000.0
        end = fields[5]
        start = fields[6] if len(fields) > 6 else ""
        name = endpoint_class(end, start)
        if slack_ps < args.below_ps:
            below[name] += 1
        if name not in worst or slack_ps < worst[name][0]:
            worst[name] = (slack_ps, start, end)

if not read:
    sys.exit(f"slack classes: no {args.check} endpoint in {args.table}")

print(f"{'class':34s} {'below':>6s} {'worst ps':>9s}  path")
for name, (slack_ps, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
    print(f"{name:34s} {below[name]:6d} {slack_ps:9.1f}  {start} -> {end}")
