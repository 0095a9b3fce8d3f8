import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--master", default="INVxp33_ASAP7_75t_R")
    parser.add_argument("--swap", default=r"INVx[0-9]+_ASAP7_75t_[A-Z]+", help="masters that may be swapped")
    parser.add_argument("--name", default=r"\S+", help="instances that may be swapped")
    args = parser.parse_args()

    text = open(args.netlist).read()
    # The first cell of an allowed master and name takes the barred master, which has the same pins.
    match = re.search(r"^(\s*)(%s)(\s+%s\s)" % (args.swap, args.name), text, re.M)
    if not match:
        sys.exit("no cell to swap in %s" % args.netlist)
    text = text[:match.start(2)] + args.master + text[match.end(2):]
    open(args.output, "w").write(text)
    print("%s swapped from %s to %s" % (match.group(3).strip(), match.group(2), args.master))


if __name__ == "__main__":
    main()
