import argparse
import re
import sys

PIN = re.compile(r"[A-Z][A-Z0-9]*")
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def read_figures(log, names):
    figures = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in names:
                figures[fields[1]] = float(fields[2])
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit("%s: no FIGURE %s" % (log, ", ".join(missing)))
    return [figures[name] for name in names]


def header_commands(trace):
    words = []
    for line in trace:
        for word in line.split():
            words.append(word)
            if word == "$end":
                yield words
                if words[0] == "$enddefinitions":
                    return
                words = []


def change(value, code):
    return "%s %s\n" % (value, code) if value[0] in "bBrR" else "%s%s\n" % (value, code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="dotted path of the kept scope")
    parser.add_argument("--log", required=True, help="simulation log with the window figures")
    parser.add_argument("--from-figure", default="window_from_ns")
    parser.add_argument("--to-figure", default="window_to_ns")
    args = parser.parse_args()

    start_ns, end_ns = read_figures(args.log, [args.from_figure, args.to_figure])
    if end_ns <= start_ns:
        sys.exit("empty window %g to %g ns" % (start_ns, end_ns))
    scope = args.scope.split(".")

    # HEADER
    # The power analysis matches a variable to a pin by its cell's scope and the pin's name. Most
    # pins share the code of a net declared in the kept scope. A pin on a bit of a port bus has a
    # code of its own, so pins are also kept by their names, which the kit writes in capitals. The
    # cells' internal wires are left out.
    trace = open(args.trace)
    stack = []
    declarations = []
    tick_ns = None
    for words in header_commands(trace):
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us|ms|s)", "".join(words[1:-1]))
            if not match:
                sys.exit("cannot read %s" % " ".join(words))
            tick_ns = int(match.group(1)) * UNITS[match.group(2)]
            timescale = "".join(words[1:-1])
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack[:len(scope)] == scope and len(stack) <= len(scope) + 1:
            declarations.append((tuple(stack[len(scope):]), words))
    if tick_ns is None:
        sys.exit("%s: no timescale" % args.trace)
    nets = {words[3] for cell, words in declarations if not cell}
    if not nets:
        sys.exit("%s: no variables in scope %s" % (args.trace, args.scope))
    kept = [(cell, words) for cell, words in declarations
            if not cell or words[3] in nets or (words[2] == "1" and PIN.fullmatch(words[4]))]
    values = {words[3]: "x" if words[2] == "1" else "bx" for cell, words in kept}
    start = round(start_ns / tick_ns)
    end = round(end_ns / tick_ns)

    output = open(args.output, "w")
    output.write("$timescale %s $end\n" % timescale)
    for name in scope:
        output.write("$scope module %s $end\n" % name)
    cells = {}
    for cell, words in kept:
        if cell:
            cells.setdefault(cell[0], []).append(" ".join(words))
        else:
            output.write(" ".join(words) + "\n")
    for cell, lines in cells.items():
        output.write("$scope module %s $end\n%s\n$upscope $end\n" % (cell, "\n".join(lines)))
    output.write("$upscope $end\n" * len(scope))
    output.write("$enddefinitions $end\n")

    # VALUE CHANGES
    # Values up to the window's start become its initial dump, and times count from the start.
    opened = False
    changes = 0
    time = 0
    written = 0
    for line in trace:
        line = line.strip()
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            time = int(line[1:])
            if time > end:
                break
            if time > start:
                if not opened:
                    output.write("#0\n$dumpvars\n")
                    output.writelines(change(value, code) for code, value in values.items())
                    output.write("$end\n")
                    opened = True
                written = time - start
                output.write("#%d\n" % written)
            continue
        if line[0] in "bBrR":
            value, code = line.split()
        else:
            value, code = line[0], line[1:]
        if code not in values:
            continue
        if opened:
            output.write(change(value, code))
            changes += 1
        else:
            values[code] = value
    if not opened or time < end:
        sys.exit("%s ends at %g ns, inside the window %g to %g ns" % (args.trace, time * tick_ns, start_ns, end_ns))
    if written < end - start:
        output.write("#%d\n" % (end - start))
    output.close()
    print("%d variables of %s, %d changes from %g to %g ns" % (len(kept), args.scope, changes, start_ns, end_ns))


if __name__ == "__main__":
    main()
