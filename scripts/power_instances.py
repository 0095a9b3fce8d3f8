import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_breakdown import read_power  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instance table of one power run")
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    power = read_power(args.instances)
    rows = sorted(power.items(), key=lambda item: (-item[1][3], item[0]))[:args.count]
    print("%-64s %12s %12s %12s %12s" % ("instance", "internal", "switching", "leakage", "total"))
    for name, values in rows:
        print("%-64s %12.6e %12.6e %12.6e %12.6e" % ((name,) + tuple(values)))


if __name__ == "__main__":
    main()
