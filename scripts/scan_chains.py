import argparse
import os
import pathlib
import sys


def read_chains(path):
    chains = {}
    seen = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit("%s:%d: cannot read '%s'" % (path, number, line))
        name = fields[1].replace("\\", "")
        if name in seen:
            sys.exit("%s:%d: %s is stitched twice" % (path, number, name))
        seen.add(name)
        chains.setdefault(int(fields[0]), []).append(name)
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit("%s: chains are not numbered from 0 without a gap: %s" % (path, sorted(chains)))
    return [chains[index] for index in range(len(chains))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    # The report is rewritten by every placement, so a netlist older than it is from another run.
    if os.path.getmtime(args.netlist) < os.path.getmtime(args.report):
        sys.exit("%s is older than %s: write the netlist again" % (args.netlist, args.report))

    chains = read_chains(args.report)
    if len(chains) != args.chains:
        sys.exit("%s: %d chains, expected %d" % (args.report, len(chains), args.chains))
    lengths = [len(chain) for chain in chains]

    # Each probe is the QN pin of a scan flop, in stitching order from scan_in.
    lines = [
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int LONGEST = %d;" % max(lengths),
        "localparam int CHAIN_LENGTH [CHAINS] = '{%s};" % ", ".join(map(str, lengths)),
        "wire chain_qn [CHAINS][LONGEST];",
    ]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            lines.append("assign chain_qn[%d][%d] = dut.\\%s .QN;" % (index, position, name))
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("scan chains from %s: %s" % (args.report, " ".join(map(str, lengths))))


if __name__ == "__main__":
    main()
