#!/usr/bin/env python3
import os
import sys

design, source, target = sys.argv[1:]
os.makedirs(target, exist_ok=True)


def read(name):
    with open(os.path.join(source, name)) as stream:
        return stream.read()


def write(name, text):
    with open(os.path.join(target, name), "w") as stream:
        stream.write(text)


def replace_once(text, anchor, old, new):
    # Each edit must find its place exactly once, or the copy would pass unedited.
    if text.count(anchor) != 1:
        sys.exit(f"view_edits: {anchor!r} found {text.count(anchor)} times")
    start = text.index(anchor)
    position = text.find(old, start)
    if position < 0:
        sys.exit(f"view_edits: {old!r} not found after {anchor!r}")
    return text[:position] + new + text[position + len(old):]


def remove_group(text, anchor):
    if text.count(anchor) != 1:
        sys.exit(f"view_edits: {anchor!r} found {text.count(anchor)} times")
    start = text.index(anchor)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    sys.exit(f"view_edits: {anchor!r} not closed")


# lef: an output turned input, one VDD strap moved by 0.1 um
lef = read(f"{design}.lef")
lef = replace_once(lef, "  PIN cfg_ack\n", "DIRECTION OUTPUT ;", "DIRECTION INPUT ;")
lef = replace_once(lef, "  PIN VDD\n", "RECT  295.08 1.071 295.624 64.809 ;", "RECT  295.18 1.071 295.724 64.809 ;")
write(f"{design}.lef", lef)

# liberty: a setup check on the other edge, an arc from the other clock, a pin gone
liberty = read(f"{design}_SS.lib")
liberty = replace_once(liberty, 'pin("cfg_req") {', "timing_type : setup_rising;", "timing_type : setup_falling;")
write(f"{design}_SS.lib", liberty)

liberty = read(f"{design}_TT.lib")
liberty = replace_once(liberty, 'pin("cfg_ack") {', 'related_pin : "cfg_clk";', 'related_pin : "clk";')
write(f"{design}_TT.lib", liberty)

liberty = read(f"{design}_FF.lib")
liberty = remove_group(liberty, 'pin("cfg_ack") {')
write(f"{design}_FF.lib", liberty)

print(f"view_edits: edited copy of {source} written to {target}")
