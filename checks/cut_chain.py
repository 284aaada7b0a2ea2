#!/usr/bin/env python3
# ============================================================================
# cut_chain.py : copy of a top netlist with one scan link cut
# ============================================================================
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import scan_shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=20)
    parser.add_argument("--module", default="conv_top")
    options = parser.parse_args()

    # Middle flop of a chain that stays inside the module
    modules = netlist.read([options.source])
    if options.module not in modules:
        sys.exit(f"cut_chain: module {options.module} not in {options.source}")
    views = {options.module: scan_shift.Connectivity(modules[options.module], modules)}
    try:
        flops, _, _ = scan_shift.trace(modules, views, options.module, f"scan_in[{options.chain}]")
    except scan_shift.ScanError as error:
        sys.exit(f"cut_chain: chain {options.chain} does not trace in the source: {error}")
    inner = [name for name in flops if "/" not in name]
    if not inner:
        sys.exit(f"cut_chain: chain {options.chain} holds no flop of {options.module}")
    victim = inner[len(inner) // 2]

    # Tie its scan input low
    with open(options.source) as handle:
        text = handle.read()
    pattern = re.compile(r"(\s\\?" + re.escape(victim) + r"\s+\((?:(?!\);).)*?\.SI\()[^)]*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
    if count != 1:
        sys.exit(f"cut_chain: scan input of {victim} not found")
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"cut_chain: chain {options.chain}, flop {inner.index(victim) + 1} of {len(flops)} "
          f"({victim}) has its SI tied low in {options.output}")


if __name__ == "__main__":
    main()
