#!/usr/bin/env python3
# Cell models for every Vt

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stdcell_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"])
args = parser.parse_args()

# Read the kit's RVT models
sources = sorted(args.stdcell_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
sources.append(args.stdcell_dir / "empty.v")
missing = [str(path) for path in sources if not path.is_file()]
if len(sources) < 6 or missing:
    sys.exit(f"cell models: missing files in {args.stdcell_dir}: {missing or 'RVT models'}")

# Rename the modules for each Vt
# The kit guards its primitives with ifdef, so they are defined once however often the text repeats.
suffix = re.compile(r"_ASAP7_75t_R\b")
modules = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
with args.output.open("w") as out:
    for vt in args.vt:
        count = 0
        for path in sources:
            text = suffix.sub(f"_ASAP7_75t_{vt}", path.read_text())
            count += len(modules.findall(text))
            out.write(f"// {path.name}, Vt {vt}\n{text}\n")
        print(f"cell models: {count} modules for Vt {vt}")
print(f"cell models: wrote {args.output}")
