import re
from pathlib import Path

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Class and size in um of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"{path}: no such LEF")
        name = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    raise LayoutError(f"{path}:{number}: cannot read {line.strip()}")
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if macros[name]["size"] is None:
                    raise LayoutError(f"{path}: macro {name} has no size")
                name = None
    return macros


def read_def(path):
    """Units, die, rows and components of a DEF file; coordinates in database units."""
    if not Path(path).is_file():
        raise LayoutError(f"{path}: no such DEF")
    design = {"dbu": None, "die": None, "rows": [], "components": {}}
    section = None
    statement = ""
    expected = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if section == "COMPONENTS":
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise LayoutError(f"{path}:{number}: unfinished component {statement[:60]}")
                if len(design["components"]) != expected:
                    raise LayoutError(f"{path}: {len(design['components'])} of {expected} components read")
                section = None
                continue
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise LayoutError(f"{path}:{number}: cannot read component {statement[:60]}")
            place = PLACEMENT.search(match.group(3))
            where = None
            if place:
                where = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
            design["components"][match.group(1).replace("\\", "")] = (match.group(2), where)
            statement = ""
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            if len(numbers) != 4:
                raise LayoutError(f"{path}:{number}: only rectangular dies are read")
            design["die"] = tuple(numbers)
        elif words[0] == "ROW":
            match = ROW.match(text)
            if not match:
                raise LayoutError(f"{path}:{number}: cannot read {text}")
            x, y, _, count, rows, step_x, step_y = match.groups()
            if int(rows) != 1:
                raise LayoutError(f"{path}:{number}: a row of several rows is not read")
            design["rows"].append((int(x), int(y), int(x) + int(count) * int(step_x)))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
            expected = int(words[1])
    if design["dbu"] is None or design["die"] is None:
        raise LayoutError(f"{path}: no units or die area")
    return design


def box(where, size, dbu):
    """Placed box of a macro in database units."""
    x, y, orient, _ = where
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core(design):
    """Bounding box of the rows, the top row taken one row pitch high."""
    rows = design["rows"]
    if len(rows) < 2:
        raise LayoutError("fewer than two rows")
    heights = sorted({y for _, y, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows), heights[0], max(x for _, _, x in rows), heights[-1] + pitch)
