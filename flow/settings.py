import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EXPORT = re.compile(r"^export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$")


def read_settings(level):
    settings = {}
    for name in ("common", level):
        for line in (ROOT / "flow" / f"{name}.mk").read_text().splitlines():
            match = EXPORT.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key in settings:
        if key in os.environ:
            settings[key] = os.environ[key]
    return settings


def platform_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def read_lef(paths):
    """Sizes, classes and pin shapes of every macro in the given LEF files."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "pins": {}, "class": None, "obstructions": set()}
                macros[words[1]] = macro
                blocked = False
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                blocked = True
            elif words[0] == "LAYER" and blocked:
                macro["obstructions"].add(words[1])
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = [float(value) for value in words[1:5]]
                macro["pins"][pin].append((layer, box))
            elif words[0] == "END" and len(words) == 1:
                blocked = False
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path, top):
    """Instances of the top module as (master, name) pairs."""
    instances = []
    inside = False
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            inside = stripped.split()[1].split("(")[0] == top
            continue
        if stripped.startswith("endmodule"):
            inside = False
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances
