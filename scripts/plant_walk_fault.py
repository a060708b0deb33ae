#!/usr/bin/env python3
# Planted fault for the walk context bench

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--instance", default="u_partition_1.u_contexts.g_context[11].u_context")
args = parser.parse_args()

# Find the failure class of a modify or delete that passes the tail without a match
lines = args.source.read_text().split("\n")
branches = [i for i in range(1, len(lines))
            if lines[i].strip() == "if (opcode == OPCODE_ADD) begin"
            and lines[i - 1].strip() == "end else if (node_tail) begin"]
if len(branches) != 1:
    sys.exit(f"plant: {len(branches)} tail branches in {args.source}, expected 1")
targets = [i for i in range(branches[0], min(branches[0] + 12, len(lines)))
           if lines[i].strip() == "fail_class_next = FAIL_ABSENT;"]
if len(targets) != 1:
    sys.exit(f"plant: no absent class within the tail branch of {args.source}")
lines[targets[0]] = lines[targets[0]].replace("FAIL_ABSENT;", "planted ? FAIL_NO_NODE : FAIL_ABSENT;")

# Switch the fault on in one instance only, found by its path at time zero
ports_end = lines.index(");")
suffix = args.instance
lines[ports_end + 1:ports_end + 1] = [
    "",
    "  logic planted;",
    "  string planted_path;",
    "  initial begin",
    '    planted_path = $sformatf("%m");',
    f'    planted = planted_path.len() >= {len(suffix)}',
    f'              && planted_path.substr(planted_path.len() - {len(suffix)}, planted_path.len() - 1) == "{suffix}";',
    '    if (planted) $display("plant: tail miss counted as no free node in %s", planted_path);',
    "  end",
]
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines))
print(f"plant: {args.out} counts a tail miss of {suffix} as no free node (line {targets[0] + 1} of the source)")
