#!/usr/bin/env python3
"""Partition view merge.

Adds to the functional timing model of a partition the scan port arcs of its shift-mode model, and
scan_clk's insertion, so that one Liberty view a corner serves the top in both modes. Every
functional arc stays as written.

usage: merge_views.py FUNCTIONAL_LIB SHIFT_LIB OUTPUT_LIB
"""

import re
import sys

SHIFT_PINS = re.compile(r"^(scan_in|scan_out)(\[\d+\])?$|^scan_clk$")


def pin_groups(lines):
    """Return {pin name: [closing line index, {timing key: group lines}]}."""
    pins = {}
    stack = []
    for index, line in enumerate(lines):
        text = line.strip()
        if text.endswith("{"):
            stack.append((text, index))
        elif text.startswith("}"):
            if not stack:
                raise SystemExit(f"merge_views: unbalanced brace at line {index + 1}")
            header, start = stack.pop()
            match = re.match(r'pin\("([^"]+)"\)', header)
            if match:
                pins.setdefault(match.group(1), [None, {}])[0] = index
            elif header.startswith("timing()") and stack:
                parent = re.match(r'pin\("([^"]+)"\)', stack[-1][0])
                if parent:
                    group = lines[start:index + 1]
                    entry = pins.setdefault(parent.group(1), [None, {}])
                    entry[1].setdefault(timing_key(group), group)
    if stack:
        raise SystemExit(f"merge_views: {len(stack)} groups left open")
    return pins


def timing_key(group):
    """A timing group's related pin, type, sense and condition."""
    key = []
    for attribute in ("related_pin", "timing_type", "timing_sense", "when"):
        value = ""
        for line in group:
            match = re.match(rf'\s*{attribute}\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                value = match.group(1)
                break
        key.append(value)
    return tuple(key)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    functional_path, shift_path, output_path = sys.argv[1:]
    with open(functional_path) as handle:
        functional = handle.read().splitlines()
    with open(shift_path) as handle:
        shift = handle.read().splitlines()
    base = pin_groups(functional)
    extra = pin_groups(shift)
    if set(base) != set(extra):
        raise SystemExit("merge_views: the two models have different pins")

    # collect the scan port groups that the functional model lacks
    insertions = {}
    added = 0
    for name, (_, groups) in extra.items():
        if not SHIFT_PINS.match(name):
            continue
        close, base_groups = base[name]
        for key, group in groups.items():
            if key not in base_groups:
                insertions.setdefault(close, []).extend(group)
                added += 1
    if added == 0:
        raise SystemExit("merge_views: the shift model adds no scan arc")

    # write the merged view
    with open(output_path, "w") as handle:
        for index, line in enumerate(functional):
            handle.writelines(text + "\n" for text in insertions.get(index, []))
            handle.write(line + "\n")
    print(f"merge_views: {added} scan timing groups added to {len(insertions)} pins, wrote {output_path}")


if __name__ == "__main__":
    main()
