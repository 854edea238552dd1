#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_port.py
# Turns an output port of a netlist into a wire
# ----------------------------------------------------------------------------

import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_port.py: no module {top}")

    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port.py: {top} has no port {port}")
    names.remove(port)
    kept = ",\n    ".join(names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port.py: no output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py NETLIST TOP PORT OUTPUT")
    source, top, port, output = sys.argv[1:]
    with open(source) as handle:
        netlist = handle.read()
    with open(output, "w") as handle:
        handle.write(drop_port(netlist, top, port))
