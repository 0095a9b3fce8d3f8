import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--master", default="INVxp33_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    # The first inverter of an allowed size takes the barred master, which has the same pins.
    match = re.search(r"^(\s*)(INVx[0-9]+_ASAP7_75t_[A-Z]+)(\s+\S+)", text, re.M)
    if not match:
        sys.exit("no inverter to swap in %s" % args.netlist)
    text = text[:match.start(2)] + args.master + text[match.end(2):]
    open(args.output, "w").write(text)
    print("%s swapped from %s to %s" % (match.group(3).strip(), match.group(2), args.master))


if __name__ == "__main__":
    main()
