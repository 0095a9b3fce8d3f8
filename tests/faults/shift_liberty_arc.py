import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--delta", type=float, required=True, help="added to every value of the arc, in ps")
    args = parser.parse_args()

    text = open(args.liberty).read()
    start = text.find('    pin("%s") {' % args.pin)
    if start < 0:
        sys.exit("no pin %s in %s" % (args.pin, args.liberty))
    end = text.find('\n    pin("', start + 1)
    end = len(text) if end < 0 else end
    pin = text[start:end]

    # The timing group that holds the arc, up to the next group of the pin.
    kind = pin.find("timing_type : %s;" % args.type)
    if kind < 0:
        sys.exit("pin %s has no %s arc" % (args.pin, args.type))
    group_start = pin.rfind("timing()", 0, kind)
    group_end = pin.find("timing()", kind)
    group_end = len(pin) if group_end < 0 else group_end
    group = pin[group_start:group_end]

    def shift(match):
        values = [float(value) + args.delta for value in match.group(1).split(",")]
        return '"%s"' % ",".join("%g" % value for value in values)

    changed = re.sub(r'"(-?[0-9.]+(?:,-?[0-9.]+)*)"', shift, group)
    if changed == group:
        sys.exit("the %s arc of %s has no values" % (args.type, args.pin))
    pin = pin[:group_start] + changed + pin[group_end:]
    open(args.output, "w").write(text[:start] + pin + text[end:])


if __name__ == "__main__":
    main()
