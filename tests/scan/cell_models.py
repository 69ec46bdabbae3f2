#!/usr/bin/env python3
import argparse
import pathlib
import re

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--flavors", default="R L SL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # MODELS
    # The kit ships RVT models only. The other flavors have the same function, so each RVT
    # module is copied under their names. Primitives repeat in every file and are kept once.
    primitives = {}
    modules = {}
    for path in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules[name] = match.group(0)
    if not modules:
        raise SystemExit(f"cell_models.py: no cell model in {args.kit}")

    # OUTPUT
    text = ["`timescale 1ns/1ps"]
    text.extend(primitives.values())
    for flavor in args.flavors.split():
        for name, body in modules.items():
            twin = name[: -len("R")] + flavor
            text.append(body.replace(name, twin, 1))
    pathlib.Path(args.out).write_text("\n\n".join(text) + "\n")
    print(f"cell_models.py: {len(modules)} cells in {len(args.flavors.split())} flavors, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()
