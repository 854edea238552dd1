#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py
# Abstract of a new layout against a released one
# ----------------------------------------------------------------------------

import argparse
import sys
from decimal import Decimal

SUPPLY_USES = ("POWER", "GROUND")


def read_abstract(path, macro):
    """Outline, FOREIGN and pins of one macro, pins in file order.

    Shapes are kept as (layer, kind, coordinates) with exact decimals, in
    the order of the file within each pin.
    """
    abstract = {"size": None, "origin": None, "foreign": None, "class": None, "pins": {}, "order": []}
    inside = False
    pin = None
    section = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise ValueError(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro:
                break
            if pin is None and section != "obs":
                if keyword == "SIZE":
                    abstract["size"] = (Decimal(words[1]), Decimal(words[3]))
                elif keyword == "ORIGIN":
                    abstract["origin"] = (Decimal(words[1]), Decimal(words[2]))
                elif keyword == "FOREIGN":
                    abstract["foreign"] = " ".join(words[1:-1])
                elif keyword == "CLASS":
                    abstract["class"] = " ".join(words[1:-1])
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    if pin["name"] in abstract["pins"]:
                        raise ValueError(f"{path}:{number}: pin {pin['name']} given twice")
                    abstract["pins"][pin["name"]] = pin
                    abstract["order"].append(pin["name"])
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                continue
            if section == "obs":
                if keyword == "END" and len(words) == 1:
                    section = None
                continue
            if keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
                section = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
                layer = None
            elif keyword == "END" and section == "port":
                section = "pin"
            elif keyword == "LAYER" and section == "port":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and section == "port":
                if layer is None:
                    raise ValueError(f"{path}:{number}: {keyword} of pin {pin['name']} before any LAYER")
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                pin["shapes"].append((layer, keyword, tuple(Decimal(value) for value in values)))
            elif keyword == "VIA" and section == "port":
                pin["shapes"].append((words[-2], "VIA", tuple(Decimal(value) for value in words[1:3])))
    if abstract["size"] is None or not abstract["pins"]:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE and pins")
    return abstract


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def value_text(value):
    if isinstance(value, tuple):
        return " ".join(str(part) for part in value)
    return str(value)


def compare_pins(new, old, names, label):
    """Faults of one class of pins (signal or supply), their order included."""
    faults = []
    new_names = [name for name in new["order"] if name in names]
    old_names = [name for name in old["order"] if name in names]
    for name in sorted(set(new_names) - set(old_names)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(old_names) - set(new_names)):
        faults.append(f"pin {name} is missing")

    common = [name for name in new_names if name in old["pins"]]
    old_common = [name for name in old_names if name in new["pins"]]
    if common != old_common:
        first = next(index for index, (a, b) in enumerate(zip(common, old_common)) if a != b)
        faults.append(f"pin order differs from position {first + 1}: {common[first]} where the release has "
                      f"{old_common[first]}")

    shapes = 0
    for name in common:
        ours, theirs = new["pins"][name], old["pins"][name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                faults.append(f"pin {name} {field.upper()} {ours[field]}, release {theirs[field]}")
        shapes += len(ours["shapes"])
        if ours["shapes"] != theirs["shapes"]:
            only_new = [shape_text(shape) for shape in ours["shapes"] if shape not in theirs["shapes"]]
            only_old = [shape_text(shape) for shape in theirs["shapes"] if shape not in ours["shapes"]]
            if only_new or only_old:
                faults.append(f"pin {name} shapes {only_new[:2]}, release {only_old[:2]}")
            else:
                faults.append(f"pin {name} shapes in another order")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  LEF {label:<13} {len(new_names)} pins, {shapes} shapes, against {len(old_names)} pins")
    return faults


def own_name(foreign, macro):
    words = foreign.split()
    return ["(macro)"] + words[1:] if words[:1] == [macro] else words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="abstract of the new layout")
    parser.add_argument("release", help="abstract of the released layout")
    parser.add_argument("--macro", default="txe_top")
    parser.add_argument("--release-macro", help="macro of the released abstract, by default --macro")
    parser.add_argument("--show", type=int, default=20, help="faults listed for each class")
    args = parser.parse_args()
    release_macro = args.release_macro or args.macro

    try:
        new = read_abstract(args.new, args.macro)
        old = read_abstract(args.release, release_macro)
    except (ValueError, ArithmeticError) as error:
        print(f"FAIL  LEF: {error}")
        return 2
    print(f"LEF {args.new} against {args.release}, macro {args.macro}"
          + (f", released as {release_macro}" if release_macro != args.macro else ""))

    # Outline. A missing ORIGIN is 0 0. FOREIGN names the macro itself, which
    # may differ from the release's.
    outline = []
    for field, default in (("class", None), ("foreign", None), ("size", None), ("origin", (0, 0))):
        ours = new[field] if new[field] is not None else default
        theirs = old[field] if old[field] is not None else default
        same = ours == theirs
        if field == "foreign" and ours is not None and theirs is not None:
            same = own_name(ours, args.macro) == own_name(theirs, release_macro)
        if not same:
            outline.append(f"{field.upper()} {value_text(ours)}, release {value_text(theirs)}")
    size = " x ".join(str(value) for value in new["size"])
    print(f"{'FAIL' if outline else 'PASS'}  LEF outline       SIZE {size} um, ORIGIN "
          f"{' '.join(str(value) for value in new['origin'] or (0, 0))}")

    supply = {name for abstract in (new, old) for name, pin in abstract["pins"].items() if pin["use"] in SUPPLY_USES}
    signal = set(new["pins"]) | set(old["pins"])
    signal -= supply
    failed = bool(outline)
    for fault in outline:
        print(f"FAIL  LEF outline {fault}")
    for label, names in (("signal pins", signal), ("supply pins", supply)):
        faults = compare_pins(new, old, names, label)
        failed = failed or bool(faults)
        for fault in faults[:args.show]:
            print(f"FAIL  LEF {label} {fault}")
        if len(faults) > args.show:
            print(f"FAIL  LEF {label} and {len(faults) - args.show} more")
    print(f"lef_compare: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
