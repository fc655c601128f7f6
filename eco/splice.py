#!/usr/bin/env python3
"""Splice the changed nets' routing into the patched DEF."""
import re
import sys

patched_def, routed_def, changed_list, out_def = sys.argv[1:5]
changed = [name for name in open(changed_list).read().split() if name]


def net_entries(text):
    """Map each regular net's name to its entry, from '- name' to ';'."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"\n    - (\S+) .*?;", text[start:end], re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end())
    return entries


def via_entries(text):
    start = text.index("\nVIAS ")
    end = text.index("\nEND VIAS", start)
    return {m.group(1): m.group(0) for m in re.finditer(r"\n    - (\S+) .*?;", text[start:end], re.S)}


patched = open(patched_def).read()
routed = open(routed_def).read()
patched_nets = net_entries(patched)
routed_nets = net_entries(routed)

# Take each changed net's entry from the routed DEF
missing = [name for name in changed if name not in patched_nets or name not in routed_nets]
if missing:
    sys.exit(f"splice: nets missing from a DEF: {' '.join(missing[:5])}")
print(f"splice: {len(changed)} nets taken from {routed_def}")
pieces = []
cursor = 0
for name in sorted(changed, key=lambda item: patched_nets[item][0]):
    start, end = patched_nets[name]
    routed_start, routed_end = routed_nets[name]
    entry = routed[routed_start:routed_end]
    if "ROUTED" not in entry:
        print(f"splice: {name} has no wiring")
    pieces.append(patched[cursor:start])
    pieces.append(entry)
    cursor = end
pieces.append(patched[cursor:])
spliced = "".join(pieces)

# Add any via that the router defined
patched_vias = via_entries(spliced)
new_vias = [entry for name, entry in via_entries(routed).items() if name not in patched_vias]
if new_vias:
    count = re.search(r"\nVIAS (\d+) ;", spliced)
    total = int(count.group(1)) + len(new_vias)
    end = spliced.index("\nEND VIAS")
    spliced = spliced[:end] + "".join(new_vias) + spliced[end:]
    spliced = spliced.replace(count.group(0), f"\nVIAS {total} ;", 1)
print(f"splice: {len(new_vias)} vias added")
open(out_def, "w").write(spliced)
