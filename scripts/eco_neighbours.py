#!/usr/bin/env python3
"""The nets beside the ECO's new wires, with their worst setup slack before and after, clk paths first, and the
latest arrival on the clock nets among them."""
import sys


def read_table(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            sys.exit(f"ECO NEIGHBOURS FAIL: cannot read '{line.strip()}' in {path}")
        rows[words[0]] = (words[1], None if words[2] == "-" else float(words[2]))
    return rows


def main():
    runs, before, after = sys.argv[1:4]
    run_length = {}
    for line in open(runs):
        if not line.startswith("#") and line.strip():
            name, length = line.split()
            run_length[name] = float(length)
    before = read_table(before)
    after = read_table(after)
    missing = set(run_length) - set(before) - set(after)
    if missing:
        sys.exit(f"ECO NEIGHBOURS FAIL: no timing for {', '.join(sorted(missing))}")
    rows = []
    for name, length in run_length.items():
        clock = before.get(name, ("-", None))[0]
        if clock == "-":
            clock = after.get(name, ("-", None))[0]
        old = before.get(name, ("-", None))[1]
        new = after.get(name, ("-", None))[1]
        rows.append((clock != "clk", clock, name, length, old, new))
    clock_rows = [row for row in rows if row[1] == "arrival"]
    rows = [row for row in rows if row[1] != "arrival"]
    rows.sort(key=lambda row: (row[0], row[4] if row[4] is not None else 1e9))
    print(f"# {len(rows)} nets within reach of the new wires; worst setup slack at SS in ps")
    print(f"{'net':44s} {'clock':6s} {'run_um':>7s} {'2.0':>8s} {'2.1':>8s} {'change':>7s}")
    worst = {}
    for _, clock, name, length, old, new in rows:
        change = "" if old is None or new is None else f"{new - old:+7.1f}"
        show = lambda value: "-" if value is None else f"{value:8.1f}"
        print(f"{name:44s} {clock:6s} {length:7.3f} {show(old):>8s} {show(new):>8s} {change:>7s}")
        if clock != "-" and new is not None:
            worst[clock] = min(worst.get(clock, new), new)
    for clock, value in sorted(worst.items()):
        print(f"worst slack of the neighbours on {clock}: {value:.1f} ps")
    print(f"# {len(clock_rows)} clock nets within reach; latest arrival at their pins at SS in ps")
    for _, _, name, length, old, new in sorted(clock_rows, key=lambda row: row[2]):
        change = "" if old is None or new is None else f"{new - old:+7.2f}"
        print(f"{name:44s} {'clock':6s} {length:7.3f} {old:8.2f} {new:8.2f} {change:>7s}")


if __name__ == "__main__":
    main()
