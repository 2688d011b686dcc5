#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of the top turned into inner wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit("no module %s in %s" % (args.top, args.netlist))

    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit("ports not in the header of %s: %s" % (args.top, " ".join(missing)))
    new_header = "module %s(%s);" % (args.top, ", ".join(kept))
    body = text[header.end():]

    # Declarations of the dropped ports become wires
    for port in args.port:
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
        if count != 1:
            sys.exit("no output declaration of %s" % port)

    with open(args.out, "w") as out:
        out.write(text[:header.start()] + new_header + body)


if __name__ == "__main__":
    main()
