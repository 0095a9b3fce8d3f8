import argparse
import os
import pathlib
import re
import sys


def read_stages(path):
    chains = {}
    seen = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in (2, 3) or not fields[0].isdigit() or fields[2:] not in ([], ["lockup"]):
            sys.exit("%s:%d: cannot read '%s'" % (path, number, line))
        name = fields[1].replace("\\", "")
        if name in seen:
            sys.exit("%s:%d: %s is stitched twice" % (path, number, name))
        seen.add(name)
        chains.setdefault(int(fields[0]), []).append((name, len(fields) == 3))
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit("%s: chains are not numbered from 0 without a gap: %s" % (path, sorted(chains)))
    for index, stages in chains.items():
        if stages[0][1] or stages[-1][1]:
            sys.exit("%s: chain %d begins or ends on a lockup latch" % (path, index))
    return [chains[index] for index in range(len(chains))]


# The flops of each chain, in stitching order. A lockup latch takes no shift cycle of its own.
def read_chains(path):
    return [[name for name, lockup in stages if not lockup] for stages in read_stages(path)]


# Flops of the netlist by instance name, with their masters.
FLOP = re.compile(r"^\s*((?:ASYNC_)?(?:DFF|SDF)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_flops(path):
    flops = {}
    with open(path) as handle:
        for line in handle:
            match = FLOP.match(line)
            if match:
                flops[match.group(2).lstrip("\\")] = match.group(1)
    return flops


# Spare cells are no part of the function: their inputs are tied and their outputs open, and their
# flop has no scan twin. Every other flop must be on a chain.
def unchained_flops(netlist, chains):
    flops = read_flops(netlist)
    if not flops:
        sys.exit("%s: no flops read" % netlist)
    chained = {name for chain in chains for name in chain}
    spares = []
    strays = []
    for name, master in sorted(flops.items()):
        if name in chained:
            continue
        if name.startswith("spare_") and not master.startswith("SDF"):
            spares.append(name)
        else:
            strays.append(name)
    if strays:
        sys.exit("%s: %d flops on no chain, such as %s" % (netlist, len(strays), " ".join(strays[:5])))
    return spares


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

    stages = read_stages(args.report)
    if len(stages) != args.chains:
        sys.exit("%s: %d chains, expected %d" % (args.report, len(stages), args.chains))
    chains = read_chains(args.report)
    lengths = [len(chain) for chain in chains]
    spares = unchained_flops(args.netlist, chains)

    # A lockup latch is known by its chain and the position of the flop that it feeds.
    lockups = []
    for index, chain in enumerate(stages):
        position = 0
        for name, lockup in chain:
            if lockup:
                lockups.append((index, position, name))
            else:
                position += 1

    # Each probe is the QN pin of a scan flop, in stitching order from scan_in, or the Q pin of a
    # lockup latch. An empty list still declares one unused entry.
    slots = max(1, len(lockups))
    lines = [
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int SPARE_FLOPS = %d;" % len(spares),
        "localparam int LONGEST = %d;" % max(lengths),
        "localparam int CHAIN_LENGTH [CHAINS] = '{%s};" % ", ".join(map(str, lengths)),
        "wire chain_qn [CHAINS][LONGEST];",
        "localparam int LOCKUPS = %d;" % len(lockups),
        "localparam int LOCKUP_CHAIN [%d] = '{%s};" % (slots, ", ".join(str(entry[0]) for entry in lockups) or "0"),
        "localparam int LOCKUP_NEXT [%d] = '{%s};" % (slots, ", ".join(str(entry[1]) for entry in lockups) or "0"),
        "wire lockup_q [%d];" % slots,
    ]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            lines.append("assign chain_qn[%d][%d] = dut.\\%s .QN;" % (index, position, name))
    for slot, (index, position, name) in enumerate(lockups):
        lines.append("assign lockup_q[%d] = dut.\\%s .Q;" % (slot, name))
    if not lockups:
        lines.append("assign lockup_q[0] = 1'b0;")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("scan chains from %s: %s flops, %d lockup latches" % (args.report, " ".join(map(str, lengths)), len(lockups)))
    print("flops on no chain: %d spare flops (spare cells, inputs tied, outputs open)%s" %
          (len(spares), ": " + " ".join(spares) if spares else ""))


if __name__ == "__main__":
    main()
