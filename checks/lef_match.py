#!/usr/bin/env python3
# ==============================================================================
# lef_match.py  Compare a block LEF's outline and pins with a reference
# ==============================================================================
# Usage: lef_match.py REFERENCE_LEF NEW_LEF
# Exit 0 when both agree, 1 on a difference, 2 on a file that cannot be read.
# Each line is read as one whole statement, and a line that is not one of the
# statements below stops the comparison. The obstructions are read but not
# compared, since they follow the routing of each layout.

import re
import sys
from decimal import Decimal, InvalidOperation

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
NAME = r"(\S+)"
SEMI = r"\s*;"

HEADER_STATEMENTS = [
    ("version", re.compile(r"VERSION\s+" + NAME + SEMI + "$")),
    ("busbitchars", re.compile(r"BUSBITCHARS\s+(\"..\")" + SEMI + "$")),
    ("dividerchar", re.compile(r"DIVIDERCHAR\s+(\".\")" + SEMI + "$")),
]
UNITS_DATABASE = re.compile(r"DATABASE\s+MICRONS\s+(\d+)" + SEMI + "$")

MACRO_START = re.compile(r"MACRO\s+" + NAME + "$")
FOREIGN = re.compile(r"FOREIGN\s+" + NAME + r"(?:\s+" + NUMBER + r"\s+" + NUMBER + r")?(?:\s+(N|S|E|W|FN|FS|FE|FW))?"
                     + SEMI + "$")
ORIGIN = re.compile(r"ORIGIN\s+" + NUMBER + r"\s+" + NUMBER + SEMI + "$")
SIZE = re.compile(r"SIZE\s+" + NUMBER + r"\s+BY\s+" + NUMBER + SEMI + "$")
CLASS = re.compile(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)" + SEMI + "$")
SYMMETRY = re.compile(r"SYMMETRY((?:\s+(?:X|Y|R90))+)" + SEMI + "$")
SITE = re.compile(r"SITE\s+" + NAME + SEMI + "$")

PIN_START = re.compile(r"PIN\s+" + NAME + "$")
DIRECTION = re.compile(r"DIRECTION\s+(INPUT|OUTPUT(?:\s+TRISTATE)?|INOUT|FEEDTHRU)" + SEMI + "$")
USE = re.compile(r"USE\s+(SIGNAL|ANALOG|POWER|GROUND|CLOCK)" + SEMI + "$")
SHAPE = re.compile(r"SHAPE\s+(ABUTMENT|RING|FEEDTHRU)" + SEMI + "$")
LAYER = re.compile(r"LAYER\s+" + NAME + SEMI + "$")
RECT = re.compile(r"RECT\s+(?:MASK\s+(\d+)\s+)?" + "\\s+".join([NUMBER] * 4) + SEMI + "$")


class LefError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        raise LefError("%s: %s is not a number" % (where, text))


def fmt(value):
    text = format(value, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


# ---------------------------------------------------------------- reading
def statements(path):
    try:
        with open(path) as lef:
            lines = lef.readlines()
    except OSError as error:
        raise LefError("cannot read %s: %s" % (path, error))
    for count, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if text:
            yield "%s:%d" % (path, count), re.sub(r"\s+", " ", text)


def read_lef(path):
    lef = {"header": {}, "units": None, "macros": {}}
    lines = statements(path)
    ended = False
    for where, text in lines:
        if ended:
            raise LefError("%s: text after END LIBRARY: %s" % (where, text))
        for key, pattern in HEADER_STATEMENTS:
            found = pattern.match(text)
            if found:
                lef["header"][key] = found.group(1)
                break
        else:
            found = MACRO_START.match(text)
            if text == "UNITS":
                lef["units"] = read_units(lines, where)
            elif found:
                name = found.group(1)
                if name in lef["macros"]:
                    raise LefError("%s: macro %s is defined twice" % (where, name))
                lef["macros"][name] = read_macro(lines, name, where)
            elif text == "END LIBRARY":
                ended = True
            else:
                raise LefError("%s: cannot parse: %s" % (where, text))
    if not ended:
        raise LefError("%s: no END LIBRARY" % path)
    return lef


def read_units(lines, start):
    database = None
    for where, text in lines:
        found = UNITS_DATABASE.match(text)
        if found:
            database = int(found.group(1))
        elif text == "END UNITS":
            return database
        else:
            raise LefError("%s: cannot parse in UNITS: %s" % (where, text))
    raise LefError("%s: UNITS has no END" % start)


def read_macro(lines, name, start):
    macro = {"fields": {}, "pins": {}}
    fields = macro["fields"]
    for where, text in lines:
        if text == "END " + name:
            return macro
        if text == "OBS":
            read_obs(lines, where)
            continue
        found = PIN_START.match(text)
        if found:
            pin = found.group(1)
            if pin in macro["pins"]:
                raise LefError("%s: pin %s is defined twice" % (where, pin))
            macro["pins"][pin] = read_pin(lines, pin, where)
            continue
        found = FOREIGN.match(text)
        if found:
            cell, x, y, orient = found.groups()
            point = (fmt(number(x, where)), fmt(number(y, where))) if x is not None else ("0", "0")
            fields["FOREIGN"] = " ".join([cell, *point, orient or "N"])
            continue
        for key, pattern, joint in (("ORIGIN", ORIGIN, " "), ("SIZE", SIZE, " BY ")):
            found = pattern.match(text)
            if found:
                fields[key] = joint.join(fmt(number(value, where)) for value in found.groups())
                break
        else:
            for key, pattern in (("CLASS", CLASS), ("SYMMETRY", SYMMETRY), ("SITE", SITE)):
                found = pattern.match(text)
                if found:
                    fields[key] = " ".join(found.group(1).split())
                    break
            else:
                raise LefError("%s: cannot parse in macro %s: %s" % (where, name, text))
    raise LefError("%s: macro %s has no END" % (start, name))


def read_pin(lines, name, start):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    for where, text in lines:
        if text == "END " + name:
            return pin
        if text == "PORT":
            pin["ports"].append(read_port(lines, where))
            continue
        for key, pattern in (("DIRECTION", DIRECTION), ("USE", USE), ("SHAPE", SHAPE)):
            found = pattern.match(text)
            if found:
                pin[key] = " ".join(found.group(1).split())
                break
        else:
            raise LefError("%s: cannot parse in pin %s: %s" % (where, name, text))
    raise LefError("%s: pin %s has no END" % (start, name))


def read_shapes(lines, start, section):
    shapes = []
    layer = None
    for where, text in lines:
        if text == "END":
            return shapes
        found = LAYER.match(text)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(text)
        if found and layer is not None:
            mask = found.group(1)
            corners = [number(value, where) for value in found.groups()[1:]]
            low = (min(corners[0], corners[2]), min(corners[1], corners[3]))
            high = (max(corners[0], corners[2]), max(corners[1], corners[3]))
            shape = "%s %s%s" % (layer, "MASK %s " % mask if mask else "", " ".join(fmt(v) for v in low + high))
            shapes.append(shape)
            continue
        raise LefError("%s: cannot parse in %s: %s" % (where, section, text))
    raise LefError("%s: %s has no END" % (start, section))


def read_port(lines, start):
    return sorted(read_shapes(lines, start, "PORT"))


def read_obs(lines, start):
    read_shapes(lines, start, "OBS")


# ---------------------------------------------------------------- comparing
def compare(reference, new):
    differences = []

    def differ(text):
        differences.append(text)
        print("DIFF " + text)

    for key in ("busbitchars", "dividerchar"):
        if reference["header"].get(key) != new["header"].get(key):
            differ("%s is %s in the reference, %s in the new LEF" % (key.upper(), reference["header"].get(key),
                                                                   new["header"].get(key)))
    if reference["units"] != new["units"]:
        differ("units: DATABASE MICRONS %s in the reference, %s in the new LEF" % (reference["units"], new["units"]))

    for name in sorted(set(reference["macros"]) | set(new["macros"])):
        if name not in new["macros"]:
            differ("macro %s: missing from the new LEF" % name)
            continue
        if name not in reference["macros"]:
            differ("macro %s: not in the reference" % name)
            continue
        old_macro, new_macro = reference["macros"][name], new["macros"][name]

        for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            old_value = old_macro["fields"].get(key)
            new_value = new_macro["fields"].get(key)
            if old_value != new_value:
                differ("macro %s: %s is %s in the reference, %s in the new LEF" % (name, key, old_value, new_value))

        old_pins, new_pins = old_macro["pins"], new_macro["pins"]
        for pin in sorted(set(old_pins) - set(new_pins)):
            differ("macro %s: pin %s missing from the new LEF" % (name, pin))
        for pin in sorted(set(new_pins) - set(old_pins)):
            differ("macro %s: pin %s not in the reference" % (name, pin))

        for pin in sorted(set(old_pins) & set(new_pins)):
            old_pin, new_pin = old_pins[pin], new_pins[pin]
            for key in ("DIRECTION", "USE", "SHAPE"):
                if old_pin[key] != new_pin[key]:
                    differ("pin %s: %s is %s in the reference, %s in the new LEF" % (pin, key, old_pin[key],
                                                                                    new_pin[key]))
            old_ports, new_ports = sorted(old_pin["ports"]), sorted(new_pin["ports"])
            if len(old_ports) != len(new_ports):
                differ("pin %s: %d ports in the reference, %d in the new LEF" % (pin, len(old_ports), len(new_ports)))
            if old_ports != new_ports:
                old_shapes = sorted(shape for port in old_ports for shape in port)
                new_shapes = sorted(shape for port in new_ports for shape in port)
                for shape in sorted(set(old_shapes) - set(new_shapes)):
                    differ("pin %s: shape %s only in the reference" % (pin, shape))
                for shape in sorted(set(new_shapes) - set(old_shapes)):
                    differ("pin %s: shape %s only in the new LEF" % (pin, shape))
                if set(old_shapes) == set(new_shapes):
                    differ("pin %s: same shapes, grouped or repeated differently in its ports" % pin)
    return differences


def main():
    if len(sys.argv) != 3:
        print("usage: lef_match.py REFERENCE_LEF NEW_LEF", file=sys.stderr)
        return 2
    reference_path, new_path = sys.argv[1:]
    try:
        reference = read_lef(reference_path)
        new = read_lef(new_path)
    except LefError as error:
        print("lef_match: FAIL, %s" % error, file=sys.stderr)
        return 2
    for path, lef in ((reference_path, reference), (new_path, new)):
        if not lef["macros"]:
            print("lef_match: FAIL, %s holds no macro" % path, file=sys.stderr)
            return 2
        if lef["units"] is None:
            print("lef_match: FAIL, %s has no DATABASE MICRONS" % path, file=sys.stderr)
            return 2
        empty = [pin for macro in lef["macros"].values() for pin, body in macro["pins"].items()
                 if not any(body["ports"])]
        if empty:
            print("lef_match: FAIL, %s has pins without shapes: %s" % (path, " ".join(empty)), file=sys.stderr)
            return 2

    differences = compare(reference, new)
    pins = sum(len(macro["pins"]) for macro in new["macros"].values())
    if differences:
        print("lef_match: FAIL, %d differences between %s and %s" % (len(differences), new_path, reference_path))
        return 1
    print("lef_match: PASS, %s matches %s in outline and all %d pins" % (new_path, reference_path, pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
