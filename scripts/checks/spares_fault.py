#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares_fault.py
# DEF copy with a spare group removed or untied
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def statements(handle):
    """Lines of a DEF, joined into statements inside the COMPONENTS and NETS sections."""
    section = None
    pending = []
    for line in handle:
        words = line.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            yield None, line
            continue
        if words[:2] == ["END", section]:
            section = None
            yield None, line
            continue
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield section, "".join(pending)
            pending = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("group", "untie"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--group", default="spare_007")
    arguments = parser.parse_args()

    prefix = arguments.group + "_"
    pin = re.compile(rf"\( {re.escape(prefix)}\w+ \w+ \)\s*")
    untie = re.compile(rf"\( {re.escape(prefix)}inv_0 A \)\s*")
    removed = {"COMPONENTS": 0, "NETS": 0}
    changed = 0
    lines = []
    with open(arguments.source) as handle:
        for section, text in statements(handle):
            if section is None:
                lines.append(text)
                continue
            name = text.split()[1] if text.lstrip().startswith("- ") else ""
            if arguments.mode == "group":
                if name.startswith(prefix):
                    removed[section] += 1
                    continue
                if section == "NETS" and pin.search(text):
                    text = pin.sub("", text)
                    changed += 1
            elif section == "NETS" and untie.search(text):
                text = untie.sub("", text)
                changed += 1
            lines.append(text)

    for index, line in enumerate(lines):
        for section in ("COMPONENTS", "NETS"):
            match = re.match(rf"^{section} (\d+) ;", line)
            if match:
                lines[index] = f"{section} {int(match.group(1)) - removed[section]} ;\n"
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"spares_fault: {arguments.mode} {arguments.group}: {removed['COMPONENTS']} cells and "
          f"{removed['NETS']} nets removed, {changed} nets changed")
    if removed["COMPONENTS"] + changed == 0:
        print(f"spares_fault: {arguments.group} was not found in {arguments.source}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
