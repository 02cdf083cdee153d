#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into plain wires."""
import argparse
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"module {top} not found")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ",\n    ".join(kept) + text[end:]

    body_start = header.index(");", start.end()) + 2
    body_end = header.index("endmodule", body_start)
    body = header[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")
    return header[:body_start] + body + header[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
