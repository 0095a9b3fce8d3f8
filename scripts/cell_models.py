import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL", "SRAM")


def blocks(text, keyword):
    pattern = re.compile(r"^\s*%s\s+(\w+).*?^\s*end%s\b" % (keyword, keyword), re.M | re.S)
    return [(match.group(1), match.group(0)) for match in pattern.finditer(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        text = pathlib.Path(path).read_text()
        for name, body in blocks(text, "primitive"):
            primitives.setdefault(name, body)
        for name, body in blocks(text, "module"):
            modules.setdefault(name, body)

    # The kit ships RVT models only, and the other flavours share their function.
    rvt = {name: body for name, body in modules.items() if name.endswith("_ASAP7_75t_R")}
    if not rvt:
        sys.exit("no RVT cell models in %s" % " ".join(args.models))
    cells = [body for name, body in sorted(modules.items())]
    for flavour in FLAVOURS:
        for name, body in sorted(rvt.items()):
            renamed = name[:-1] + flavour
            if renamed not in modules:
                cells.append(re.sub(r"\b%s\b" % re.escape(name), renamed, body, count=1))
    text = "\n".join(["`timescale 1ns/1ps"] + list(primitives.values()) + cells)
    pathlib.Path(args.output).write_text(text + "\n")
    print("%d cell models and %d primitives in %s" % (len(cells), len(primitives), args.output))


if __name__ == "__main__":
    main()
