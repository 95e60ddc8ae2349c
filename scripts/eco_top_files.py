#!/usr/bin/env python3
"""Stop when an ECO patch changes RTL that the top's synthesis reads.

The top is synthesized with the slice as its Liberty view, from every RTL file
less the slice's own (the clock gate wrapper serves both levels), so a patch
confined to the slice's sources leaves the top's netlist as it was.
"""
import json
import re
import sys

SHARED = {"rtl/hje_clock_gate.sv"}


def main():
    patches = sys.argv[1:]
    if not patches:
        sys.exit("eco_top_files: no patch given")
    slice_files = set(json.load(open("designs/hje_slice.json"))["files"]) - SHARED
    changed = set()
    for patch in patches:
        changed |= set(re.findall(r"^\+\+\+ b/(rtl/\S+)", open(patch).read(), re.MULTILINE))
    if not changed:
        sys.exit("eco_top_files: the patches change no RTL file")
    print("eco_top_files: the patches change " + " ".join(sorted(changed)))
    read = sorted(changed - slice_files)
    if read:
        sys.exit("eco_top_files: the top's synthesis reads " + " ".join(read))


if __name__ == "__main__":
    main()
