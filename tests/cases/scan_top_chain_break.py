#!/usr/bin/env python3
"""Copy the top's netlist with one stage of one of its own chains bypassed.

usage: scan_top_chain_break.py CHAINS CHAIN NETLIST OUT

As in scan_chain_break.py, the stage in the middle of the chain takes its scan input
from the stage before the one that feeds it, so the chain is one stage short.
"""

import sys

from scan_chain_break import chain_members, scan_input


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    chains, chain, netlist, out = sys.argv[1:]
    members = chain_members(chains, int(chain))
    if len(members) < 3:
        sys.exit(f"chain {chain} has {len(members)} stages in {chains}")
    middle = len(members) // 2
    with open(netlist) as handle:
        text = handle.read()
    earlier = scan_input(text, members[middle - 1]).group(1)
    target = scan_input(text, members[middle])
    text = text[:target.start(1)] + earlier + text[target.end(1):]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"chain {chain}: {members[middle]} now takes SI from {earlier.strip()}")


if __name__ == "__main__":
    main()
