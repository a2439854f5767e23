#!/usr/bin/env python3
"""Checks that the ECO abstract fits the frozen one, so the top can keep it."""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def split(path):
    """Returns the lines outside OBS and the OBS boxes by layer."""
    outside = []
    boxes = {}
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if stripped == "OBS":
                in_obs = True
                continue
            if in_obs and stripped == "END":
                in_obs = False
                continue
            if not in_obs:
                outside.append(line.rstrip("\n"))
                continue
            if stripped.startswith("LAYER "):
                layer = stripped.split()[1]
                boxes.setdefault(layer, [])
                continue
            match = RECT.match(line)
            if not match or layer is None:
                sys.exit(f"check_abstract: {path}:{number}: unexpected line in OBS: {stripped}")
            boxes[layer].append(tuple(float(value) for value in match.groups()))
    if not boxes:
        sys.exit(f"check_abstract: {path} has no OBS section")
    return outside, boxes


def inside(box, others):
    x0, y0, x1, y1 = box
    return any(a0 <= x0 and b0 <= y0 and x1 <= a1 and y1 <= b1 for a0, b0, a1, b1 in others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    args = parser.parse_args()

    frozen_lines, frozen_boxes = split(args.frozen)
    eco_lines, eco_boxes = split(args.eco)
    failures = []

    # Pins, size and every other statement
    if frozen_lines != eco_lines:
        for number, (old, new) in enumerate(zip(frozen_lines, eco_lines), 1):
            if old != new:
                failures.append(f"outside OBS, statement {number}: '{old.strip()}' became '{new.strip()}'")
                break
        else:
            failures.append(f"outside OBS: {len(frozen_lines)} lines became {len(eco_lines)}")

    # Obstructions
    for layer in sorted(set(frozen_boxes) | set(eco_boxes)):
        if layer not in frozen_boxes:
            failures.append(f"OBS layer {layer} is new")
            continue
        for box in eco_boxes.get(layer, []):
            if not inside(box, frozen_boxes[layer]):
                failures.append(f"OBS {layer} {box} lies outside the frozen boxes {frozen_boxes[layer]}")

    for failure in failures[:10]:
        print(f"  {failure}")
    if failures:
        print(f"abstract: FAIL, {len(failures)} differences from {args.frozen}")
        return 1
    changed = sum(eco_boxes.get(layer) != boxes for layer, boxes in frozen_boxes.items())
    print(f"abstract: PASS, pins and size equal, OBS within the frozen boxes ({changed} layers smaller)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
