#!/usr/bin/env python3
# ============================================================================
# strip_port.py : copy of a netlist with an output port made a wire
# ============================================================================
import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = re.sub(rf"\s*\b{re.escape(port)}\s*,", "", text[:header_end])
    header = re.sub(rf",\s*\b{re.escape(port)}\s*$", "", header)
    body = text[header_end:]
    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";",
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_port: {port} is not an output of {source}")
    with open(target, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
