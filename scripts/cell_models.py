#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.MULTILINE | re.DOTALL)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


# The kit has Verilog for its RVT cells alone, while the netlist uses the LVT and
# SLVT cells of the same functions, so each model is copied under those names.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--flavour", action="append", required=True, help="cell name suffix, such as L or SL")
    parser.add_argument("--own", action="append", default=[], help="project model files whose cells are skipped")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    own_cells = set()
    for path in arguments.own:
        own_cells.update(MODULE_NAME.findall(pathlib.Path(path).read_text()))

    # empty.v holds the tap, filler and decap cells
    kit = pathlib.Path(arguments.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources or not (kit / "empty.v").is_file():
        sys.exit(f"no cell models in {arguments.kit}")
    sources.append(kit / "empty.v")

    text = ["`timescale 1ns/1ps\n"]
    primitives = set()
    modules = 0
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            body = match.group(0)
            if kind == "primitive":
                # every file repeats the same tables
                if name not in primitives:
                    primitives.add(name)
                    text.append(body + "\n")
                continue
            if not name.endswith("_ASAP7_75t_R"):
                continue
            for flavour in arguments.flavour:
                renamed = name[: -len("R")] + flavour
                if renamed in own_cells:
                    continue
                text.append(re.sub(rf"\b{name}\b", renamed, body) + "\n")
                modules += 1

    pathlib.Path(arguments.output).write_text("\n".join(text))
    print(f"cell models: {modules} cells from {len(sources)} files, {len(own_cells)} of the project's own")


if __name__ == "__main__":
    main()
