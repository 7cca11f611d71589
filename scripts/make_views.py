#!/usr/bin/env python3

import re
import sys
from pathlib import Path


# The 0.04 ns limit on address and mask pins is met by no cell and stops repair at the
# slow corner. The run-time copy holds them to 0.4 ns, which a flop beside the pin meets,
# so repair still buffers any of those nets that wanders away from its pin.
def liberty(text):
    copy, count = re.subn(r"^([ \t]*max_transition\s*:\s*)0\.04(\s*;)", r"\g<1>0.4\g<2>", text, flags=re.M)
    if count == 0:
        sys.exit("make_views: no 0.04 ns max_transition found in the SRAM Liberty")
    return copy


# The kit's LEF gives no antenna area, so the router would not protect the nets into the SRAMs.
def lef(text):
    pins = 0

    def add_area(match):
        nonlocal pins
        pins += 1
        return match.group(0) + f"{match.group(1)}ANTENNAGATEAREA 0.06 ;\n"

    copy = re.sub(r"^([ \t]*)DIRECTION INPUT ;[ \t]*\n", add_area, text, flags=re.M)
    if pins == 0:
        sys.exit("make_views: no input pins found in the SRAM LEF")
    return copy


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_views.py KIT.lib KIT.lef OUT.lib OUT.lef")
    kit_lib, kit_lef, out_lib, out_lef = map(Path, sys.argv[1:])
    out_lib.parent.mkdir(parents=True, exist_ok=True)
    out_lib.write_text(liberty(kit_lib.read_text()))
    out_lef.write_text(lef(kit_lef.read_text()))


if __name__ == "__main__":
    main()
