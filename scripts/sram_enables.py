#!/usr/bin/env python3
"""SRAM chip enables against accesses on the workload"""

import re
import sys

EXPECTED = 22
LINE = re.compile(r"^SRAM (\S+)\.u_enable_monitor enabled (\d+) reads (\d+) writes (\d+) "
                  r"enabled_without_access (\d+) access_without_enable (\d+) unknown (\d+) unknown_before_reset (\d+)$")


def main():
    if len(sys.argv) != 2:
        print("usage: sram_enables.py LOG")
        return 1
    rows = []
    with open(sys.argv[1]) as file:
        for line in file:
            match = LINE.match(line.strip())
            if match:
                rows.append((match.group(1).removeprefix("obe_engine_tb.dut."),
                             *(int(value) for value in match.groups()[1:])))

    print("sram-enables: an access is a cycle in which the logic asks the SRAM wrapper for a read or a write;")
    print("sram-enables: the chip enable is the macro's ce_in, sampled at each edge of the clock at its pins (RTL run)")
    print(f"sram-enables: {'SRAM':<28} {'enabled':>8} {'reads':>6} {'writes':>6} {'idle on':>7} {'missed':>6} "
          f"{'unknown':>7}")
    ok = True
    for name, enabled, reads, writes, idle_enabled, missed, unknown, before_reset in sorted(rows):
        print(f"sram-enables: {name:<28} {enabled:>8} {reads:>6} {writes:>6} {idle_enabled:>7} {missed:>6} "
              f"{unknown:>7}")
        if idle_enabled or missed or unknown:
            print(f"FAIL: {name} is enabled in {idle_enabled} cycles without an access, misses {missed} accesses "
                  f"and has {unknown} unknown cycles after reset")
            ok = False
        if enabled == 0:
            print(f"FAIL: {name} was never enabled, so the workload did not reach it")
            ok = False
    if len(rows) != EXPECTED:
        print(f"FAIL: {len(rows)} SRAMs reported, not {EXPECTED}")
        ok = False
    if ok:
        print(f"PASS: none of the {len(rows)} SRAMs is enabled in a cycle without an access")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
