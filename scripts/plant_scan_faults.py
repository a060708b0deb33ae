#!/usr/bin/env python3
# Planted faults for the scan shift check

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains", type=pathlib.Path)
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("out_dir", type=pathlib.Path)
parser.add_argument("--flop", type=int, default=1000)
args = parser.parse_args()
args.out_dir.mkdir(parents=True, exist_ok=True)

# Make chain 1 one flop longer and drop chain 2 from the table
lines = args.chains.read_text().splitlines()
words = [line for line in lines if not line.startswith("//")]
if len(words) < 3:
    sys.exit("plant: the chain table has fewer than 3 chains")
words[1] = f"{int(words[1], 16) + 2:x}"
(args.out_dir / "wrong_length.chains").write_text("\n".join(lines[:1] + words[:2]) + "\n")
print("plant: wrong_length.chains has chain 1 one flop long and no chain 2")

# Leave one scan flop's shift input unknown
text = args.netlist.read_text()
flops = list(re.finditer(r"^ SDF[HL]x\d+_ASAP7_75t_\w+ (\S+)\s*\(.*?\.SI\(([^()]*)\)\);", text, re.S | re.M))
if len(flops) <= args.flop:
    sys.exit(f"plant: only {len(flops)} scan flops")
flop = flops[args.flop]
start, end = flop.span(2)
(args.out_dir / "cut_chain.v").write_text(text[:start] + "1'bx" + text[end:])
print(f"plant: cut_chain.v has the shift input of {flop.group(1)} unknown, in place of {flop.group(2)}")

# Tie the test enable of the partition's root clock gate low
gates = list(re.finditer(r"^ ICGx\w+ (\S+)\s*\(.*?\.SE\(([^()]*)\)", text, re.S | re.M))
if not gates:
    sys.exit("plant: no clock gate")
gate = gates[0]
start, end = gate.span(2)
(args.out_dir / "gate_closed.v").write_text(text[:start] + "1'b0" + text[end:])
print(f"plant: gate_closed.v has the test enable of {gate.group(1)} tied low, in place of {gate.group(2)}")
