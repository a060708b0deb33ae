#!/usr/bin/env python3
"""SRAM chip enables against accesses on the workload"""

import argparse
import re
import sys

EXPECTED = 22
REQUESTS = re.compile(r"^SRAM (\S+)\.u_enable_monitor enabled (\d+) reads (\d+) writes (\d+) "
                      r"enabled_without_access (\d+) access_without_enable (\d+) unknown (\d+) "
                      r"power_up (\d+)$")
PINS = re.compile(r"^SRAM pins (\S+)\.u_macro\s*\.u_pin_monitor enabled (\d+) writes (\d+) unknown (\d+) "
                  r"power_up (\d+)$")


def short(path):
    return path.removeprefix("obe_engine_tb.dut.").replace("\\", "")


def read_lines(path, pattern):
    rows = {}
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                rows[short(match.group(1))] = [int(value) for value in match.groups()[1:]]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL workload log with the wrapper monitors")
    parser.add_argument("--netlist", required=True, help="gate-level workload log with the macro pin monitors")
    args = parser.parse_args()

    requests = read_lines(args.rtl, REQUESTS)
    pins = read_lines(args.netlist, PINS)

    print("sram-enables: an access is a cycle in which the logic asks the SRAM wrapper for a read or a write")
    print("sram-enables: requests and the RTL chip enable come from the RTL workload run, and the enables at the")
    print("sram-enables: macro pins from the gate-level workload run of the final netlists")
    print(f"sram-enables: {'SRAM':<28} {'reads':>6} {'writes':>6} {'RTL on':>7} {'idle on':>7} {'pins on':>8} "
          f"{'pin wr':>7}")
    ok = True
    for name in sorted(set(requests) | set(pins)):
        if name not in requests or name not in pins:
            print(f"FAIL: {name} is missing from the {'RTL' if name not in requests else 'gate-level'} run")
            ok = False
            continue
        enabled, reads, writes, idle_enabled, missed, unknown, _ = requests[name]
        pin_enabled, pin_writes, pin_unknown, _ = pins[name]
        print(f"sram-enables: {name:<28} {reads:>6} {writes:>6} {enabled:>7} {idle_enabled:>7} {pin_enabled:>8} "
              f"{pin_writes:>7}")
        if idle_enabled or missed or unknown:
            print(f"FAIL: {name} is enabled in {idle_enabled} cycles without an access, misses {missed} accesses "
                  f"and has {unknown} unknown cycles after power-up (RTL)")
            ok = False
        if pin_enabled != reads + writes or pin_writes != writes or pin_unknown:
            print(f"FAIL: {name} has {pin_enabled} enables and {pin_writes} writes at the macro pins for "
                  f"{reads + writes} accesses and {writes} writes asked for, {pin_unknown} unknown cycles")
            ok = False
        if enabled == 0:
            print(f"FAIL: {name} was never enabled, so the workload did not reach it")
            ok = False
    for label, rows in (("RTL", requests), ("gate-level", pins)):
        if len(rows) != EXPECTED:
            print(f"FAIL: the {label} run reports {len(rows)} SRAMs, not {EXPECTED}")
            ok = False
    if ok:
        print(f"PASS: none of the {EXPECTED} SRAMs is enabled in a cycle without an access, in the RTL or at the "
              "netlist's macro pins")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
