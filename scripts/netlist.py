import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_instances(path):
    """Return the module name and a list of (master, instance, {pin: net}) of a flat netlist, bus pins by bit."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError("can't read %s: %s" % (path, error.strerror))

    stream = tokens(text)
    modules = []
    instances = []
    for token in stream:
        if token == "endmodule":
            continue
        if token in KEYWORDS:
            if token == "module":
                modules.append(next(stream, ""))
            for token in stream:
                if token == ";":
                    break
            continue
        if not modules:
            raise NetlistError("%s: '%s' outside a module" % (path, token))
        master, name = token, next(stream, "")
        if next(stream, "") != "(":
            raise NetlistError("%s: instance %s of %s has no pin list" % (path, name, master))
        pins = {}
        for token in stream:
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise NetlistError("%s: instance %s has a connection by position" % (path, name))
            pin = next(stream, "")
            if next(stream, "") != "(":
                raise NetlistError("%s: pin %s of %s has no net" % (path, pin, name))
            net = []
            depth = 1
            for token in stream:
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
                net.append(token)
            if net[:1] == ["{"] and net[-1:] == ["}"]:
                # A concatenation on a bus pin lists its bits from the highest down.
                bits = "".join(net[1:-1]).split(",")
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                pins[pin] = "".join(net)
        if next(stream, "") != ";":
            raise NetlistError("%s: instance %s does not end with ';'" % (path, name))
        instances.append((master, name, pins))

    if len(modules) != 1:
        raise NetlistError("%s: %d modules, a flat netlist has one" % (path, len(modules)))
    return modules[0], instances
