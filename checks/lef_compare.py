#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

FIELDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
BLOCKS = ("PIN", "PORT", "OBS", "END")
SHOWN_SHAPES = 4
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def number_text(word):
    if not is_number(word):
        return word
    value = float(word)
    return f"{value:.6f}".rstrip("0").rstrip(".") if value else "0"


def statements(lines, start):
    """Block lines alone, every other statement joined up to its semicolon."""
    pending = []
    for number, line in enumerate(lines[start:], start + 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in BLOCKS and ";" not in words:
            yield number, words
            continue
        if not pending:
            first = number
        pending += words
        while ";" in pending:
            end = pending.index(";")
            if end:
                yield first, pending[:end]
            pending = pending[end + 1:]
            first = number


def shape(words, layer, where):
    if layer is None:
        raise LefError(f"{where}: {words[0]} before any LAYER")
    try:
        values = [float(word) for word in words[1:]]
    except ValueError:
        raise LefError(f"{where}: unparsed line '{' '.join(words)}'") from None
    if words[0] == "RECT" and len(values) == 4:
        x0, y0, x1, y1 = values
        values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
    elif words[0] != "POLYGON" or len(values) < 6 or len(values) % 2:
        raise LefError(f"{where}: unparsed line '{' '.join(words)}'")
    return layer, words[0], tuple(values)


def read_macro(path, name):
    lines = Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["MACRO", name]), None)
    if start is None:
        raise LefError(f"{path}: no macro {name}")

    fields, pins = {}, {}
    pin = port = layer = None
    in_obs = False
    for number, words in statements(lines, start + 1):
        where = f"{path}:{number}"
        key = words[0]
        if in_obs:
            in_obs = words != ["END"]
        elif port is not None:
            if words == ["END"]:
                port = None
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                pins[pin]["shapes"].add(shape(words, layer, where))
            else:
                raise LefError(f"{where}: unparsed line '{' '.join(words)}' in a port of pin {pin}")
        elif pin is not None:
            if words == ["END", pin]:
                pin = None
            elif key == "PORT":
                port, layer = True, None
            elif key in ("DIRECTION", "USE"):
                pins[pin][key] = " ".join(words[1:])
            elif key in BLOCKS:
                raise LefError(f"{where}: unexpected '{' '.join(words)}' in pin {pin}")
        elif key == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise LefError(f"{where}: pin {pin} is given twice")
            pins[pin] = {"shapes": set()}
        elif key == "OBS":
            in_obs = True
        elif words == ["END", name]:
            break
        elif key in BLOCKS:
            raise LefError(f"{where}: unexpected '{' '.join(words)}' in macro {name}")
        elif key in FIELDS:
            fields[key] = " ".join(number_text(word) for word in words[1:])
    else:
        raise LefError(f"{path}: macro {name} has no END {name}")

    size = fields.get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY" or not all(is_number(word) for word in size[::2]):
        raise LefError(f"{path}: macro {name} has no SIZE W BY H")
    if not pins:
        raise LefError(f"{path}: macro {name} has no pins")
    return fields, pins


def shapes_text(shapes):
    texts = [f"{kind} {' '.join(number_text(str(value)) for value in values)}" for _, kind, values in sorted(shapes)]
    more = f" and {len(texts) - SHOWN_SHAPES} more" if len(texts) > SHOWN_SHAPES else ""
    return ", ".join(texts[:SHOWN_SHAPES]) + more


def compare(reference, candidate):
    differences = []
    for key in FIELDS:
        one, other = reference[0].get(key, "none"), candidate[0].get(key, "none")
        if one != other:
            differences.append(f"{key} {one} in the reference, {other} in the candidate")

    pins, other_pins = reference[1], candidate[1]
    for pin in sorted(set(pins) | set(other_pins)):
        if pin not in other_pins:
            differences.append(f"pin {pin} is missing in the candidate")
            continue
        if pin not in pins:
            differences.append(f"pin {pin} is missing in the reference")
            continue
        one, other = pins[pin], other_pins[pin]
        for key in ("DIRECTION", "USE"):
            if one.get(key, "none") != other.get(key, "none"):
                differences.append(f"pin {pin} {key} {one.get(key, 'none')} in the reference, "
                                   f"{other.get(key, 'none')} in the candidate")
        for layer in sorted({found[0] for found in one["shapes"] | other["shapes"]}):
            only_one = {found for found in one["shapes"] - other["shapes"] if found[0] == layer}
            only_other = {found for found in other["shapes"] - one["shapes"] if found[0] == layer}
            sides = []
            if only_one:
                sides.append(f"only in the reference {shapes_text(only_one)}")
            if only_other:
                sides.append(f"only in the candidate {shapes_text(only_other)}")
            if sides:
                differences.append(f"pin {pin} shapes on {layer} differ: {'; '.join(sides)}")
    return differences


def signal_pins(macro):
    fields, pins = macro
    return fields, {pin: data for pin, data in pins.items() if data.get("USE") not in SUPPLY_USES}


def write_reference(macro, name, path, source, note):
    """The outline and the signal pins as a LEF macro, for comparing later abstracts."""
    fields, pins = macro
    lines = [f"# generated by checks/lef_compare.py --write-signal-pins from {source}"]
    lines += [f"# {note}"] if note else []
    lines.append(f"MACRO {name}")
    lines += [f"  {key} {fields[key]} ;" for key in FIELDS if key in fields]
    for pin in sorted(pins):
        lines.append(f"  PIN {pin}")
        lines += [f"    {key} {pins[pin][key]} ;" for key in ("DIRECTION", "USE") if key in pins[pin]]
        lines.append("    PORT")
        layer = None
        for found_layer, kind, values in sorted(pins[pin]["shapes"]):
            if found_layer != layer:
                lines.append(f"      LAYER {found_layer} ;")
                layer = found_layer
            lines.append(f"        {kind} {' '.join(number_text(str(value)) for value in values)} ;")
        lines += ["    END", f"  END {pin}"]
    lines.append(f"END {name}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--name", help="label of every line, the macro by default")
    parser.add_argument("--signal-pins", action="store_true",
                        help="compare the outline and the signal pins, leaving out supply pins")
    parser.add_argument("--write-signal-pins", metavar="FILE",
                        help="write the reference's outline and signal pins to FILE and compare nothing")
    parser.add_argument("--note", help="a comment line for the written file")
    args = parser.parse_args()
    label = args.name or args.macro

    try:
        reference = read_macro(args.reference, args.macro)
        if args.write_signal_pins:
            write_reference(signal_pins(reference), args.macro, args.write_signal_pins, args.reference, args.note)
            print(f"lef compare {label}: {len(signal_pins(reference)[1])} signal pins written to {args.write_signal_pins}")
            return
        if not args.candidate:
            raise LefError("no candidate to compare")
        candidate = read_macro(args.candidate, args.macro)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL lef compare {label}: {error}")
        sys.exit(1)

    if args.signal_pins:
        reference, candidate = signal_pins(reference), signal_pins(candidate)
        if not reference[1]:
            print(f"FAIL lef compare {label}: the reference has no signal pins")
            sys.exit(1)

    differences = compare(reference, candidate)
    for difference in differences:
        print(f"FAIL lef compare {label}: {difference}")
    if differences:
        count = len(differences)
        print(f"FAIL lef compare {label}: {count} difference{'s' if count > 1 else ''}")
        sys.exit(1)
    width, _, height = reference[0]["SIZE"].split()
    kind = "signal pins" if args.signal_pins else "pins"
    print(f"PASS lef compare {label}: outline {width} x {height} and {len(reference[1])} {kind} equal")


if __name__ == "__main__":
    main()
