#!/usr/bin/env python3
# Scan chains traced in a netlist

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, type=pathlib.Path)
parser.add_argument("--cells", required=True, type=pathlib.Path)
parser.add_argument("--chains", required=True, type=int)
parser.add_argument("--stitch-log", type=pathlib.Path)
parser.add_argument("--inner-stitch-log", type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
module_pattern = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
declaration_pattern = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
instance_pattern = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((\s*\..*?)\);\s*$", re.S | re.M)
pin_pattern = re.compile(rf"\.({identifier})\s*\(\s*(\{{.*?\}}|[^()]*?)\s*\)", re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(expression, width):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", part)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            nets += [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        elif width > 1 and re.fullmatch(r"\w+", part) and not expression.startswith("{"):
            nets += [f"{part}[{index}]" for index in range(width - 1, -1, -1)]
        else:
            nets.append(clean(part))
    return nets


# Read port directions of every cell and module
directions = {}
widths = {}
modules = {}
texts = [args.cells.read_text()] + [path.read_text() for path in args.netlist]
for text in texts:
    for match in module_pattern.finditer(text):
        name, body = match.group(1), match.group(3)
        directions[name] = {}
        widths[name] = {}
        for declaration in declaration_pattern.finditer(body):
            width = 1
            if declaration.group(2):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
            for port in declaration.group(5).split(","):
                port = clean(port)
                directions[name][port] = declaration.group(1)
                widths[name][port] = width
        if text is not texts[0]:
            modules[name] = body

# Build the driver of each net and the pins of each instance
drivers = {}
instances = {}
for name, body in modules.items():
    drivers[name] = {}
    instances[name] = {}
    for match in instance_pattern.finditer(body):
        cell, instance = match.group(1), clean(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in pin_pattern.finditer(match.group(3)):
            port = clean(pin.group(1))
            width = widths.get(cell, {}).get(port, 1)
            nets = bits(pin.group(2), width)
            pins[port] = nets
            if directions.get(cell, {}).get(port) == "output":
                for index, net in enumerate(reversed(nets)):
                    drivers[name][net] = (cell, instance, port, index)
        instances[name][instance] = (cell, pins)
    if "assign" in body:
        sys.exit(f"scan trace: {name} has assign statements, which this trace does not follow")


def trace(module, chain, memo):
    """Walk back from scan_out[chain] to scan_in[chain]; count flops, inverters and latches."""
    key = (module, chain)
    if key in memo:
        return memo[key]
    net = f"scan_out[{chain}]"
    flops = inverters = latches = 0
    steps = 0
    while True:
        steps += 1
        if steps > 200000:
            sys.exit(f"scan trace: {module} chain {chain} does not end")
        if net == f"scan_in[{chain}]":
            break
        if net not in drivers[module]:
            sys.exit(f"scan trace: {module} chain {chain} stops at net {net}, which nothing drives")
        cell, instance, port, index = drivers[module][net]
        pins = instances[module][instance][1]
        if re.match(r"SDF[HL]x", cell):
            flops += 1
            net = pins["SI"][0]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"][0]
        elif re.match(r"(INV|CKINV)", cell):
            inverters += 1
            net = pins["A"][0]
        elif re.match(r"D[HL]Lx", cell):
            latches += 1
            net = pins["D"][0]
        elif cell in modules and port == "scan_out":
            inner = trace(cell, index, memo)
            flops += inner["flops"]
            inverters += inner["inverters"]
            latches += inner["latches"]
            net = pins["scan_in"][len(pins["scan_in"]) - 1 - index]
        else:
            sys.exit(f"scan trace: {module} chain {chain} reaches {cell} {instance} pin {port}")
    memo[key] = {"flops": flops, "inverters": inverters, "latches": latches}
    return memo[key]


def enable_source(module, net):
    """Walk back from a clock gate's test enable through buffers to a port."""
    inverters = 0
    for _ in range(64):
        if net in directions[module] and directions[module][net] == "input":
            return net, inverters
        if net not in drivers[module]:
            return None, inverters
        cell, instance, port, index = drivers[module][net]
        if not re.match(r"(BUF|HB|INV|CKINV)", cell):
            return f"{cell} {instance}", inverters
        inverters += cell.startswith(("INV", "CKINV"))
        net = instances[module][instance][1]["A"][0]
    return None, inverters


# Check that scan_en opens every clock gate
failed = False
for module in modules:
    gates = [(name, pins) for name, (cell, pins) in instances[module].items() if cell.startswith("ICG")]
    for name, pins in gates:
        source, inverters = enable_source(module, pins["SE"][0])
        if source != "scan_en" or inverters % 2:
            source = source or "a constant or undriven net"
            print(f"scan trace: FAIL, clock gate {module}.{name} takes its test enable from {source}")
            failed = True
    print(f"scan trace: {module}: {len(gates)} clock gates, test enable checked")

# Read the chain lengths that the stitch reported
# A partition chain appears at the engine as chain 3p + k, with k its own number.
def stitch_report(log):
    found = {}
    if log:
        for match in re.finditer(r"^scan: chain (\d+) on (\w+), (\d+) flops", log.read_text(), re.M):
            found[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return found


reported = stitch_report(args.stitch_log)
inner = stitch_report(args.inner_stitch_log)
for chain in range(12 if inner else 0):
    if chain % 3 in inner:
        reported[chain] = inner[chain % 3]

# Trace every chain and write the table for the testbench
memo = {}
lines = [f"// {args.top}: chain length and inversion, one chain a line (length * 2 + inverted)"]
for chain in range(args.chains):
    result = trace(args.top, chain, memo)
    inverted = (result["flops"] + result["inverters"]) % 2
    note = ""
    if chain in reported:
        domain, length = reported[chain]
        note = f", stitch log {length} on {domain}"
        if length != result["flops"]:
            note += " (DIFFERS)"
            failed = True
    elif args.stitch_log:
        note = ", not in the stitch log"
        failed = True
    if result["flops"] == 0:
        failed = True
    print(f"scan trace: {args.top} chain {chain}: {result['flops']} flops, {result['inverters']} inverters, "
          f"{result['latches']} latches, {'inverted' if inverted else 'not inverted'}{note}")
    lines.append(f"{result['flops'] * 2 + inverted:x}")
args.out.write_text("\n".join(lines) + "\n")
print(f"scan trace: wrote {args.out}")
if failed:
    sys.exit("scan trace: FAIL, a chain is empty or differs from the stitch log, or a clock gate misses scan_en")
