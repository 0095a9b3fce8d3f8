import argparse
import re
import sys

from scan_chains import read_chains


def pin_net(text, instance, pin):
    start = text.find("\\%s " % instance)
    if start < 0:
        sys.exit("no instance %s in the netlist" % instance)
    end = text.find(";", start)
    match = re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end])
    if not match:
        sys.exit("instance %s has no pin %s" % (instance, pin))
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    chains = read_chains(args.report)
    chain = chains[args.chain]
    position = len(chain) // 2
    text = open(args.netlist).read()

    # The middle flop takes the scan input of its predecessor, which drops that flop from the chain.
    _, _, earlier = pin_net(text, chain[position - 1], "SI")
    first, last, current = pin_net(text, chain[position], "SI")
    text = text[:first] + earlier + text[last:]
    open(args.output, "w").write(text)
    print("chain %d: SI of %s moved from %s to %s" % (args.chain, chain[position], current, earlier))


if __name__ == "__main__":
    main()
