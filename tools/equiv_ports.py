#!/usr/bin/env python3
"""Netlist copy for an equivalence job"""

import argparse
import re
import sys


def drop_output(text, name):
    """Turn an output port into an inner wire of the module that declares it."""
    header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    found = False

    def cut(match):
        nonlocal found
        ports = [port.strip() for port in match.group(2).split(",")]
        if name not in ports:
            return match.group(0)
        found = True
        kept = [port for port in ports if port != name]
        return match.group(1) + ", ".join(kept) + match.group(3)

    text = header.sub(cut, text)
    text, declared = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text)
    if not found or not declared:
        sys.exit(f"equiv_ports: no output port {name} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for name in arguments.drop_output:
        text = drop_output(text, name)
        print(f"equiv_ports: {name} is an inner wire in {arguments.copy}")
    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
