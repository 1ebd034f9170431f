#!/usr/bin/env python3
"""Feed points of a partition's IR analysis"""
import argparse


def centers(first, pitch, start, end):
    position = first
    while position < start:
        position += pitch
    found = []
    while position <= end:
        found.append(position)
        position += pitch
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of a partition: the crossings of "
                                     "the top's vertical straps with the partition's horizontal straps.")
    parser.add_argument("--top-straps", nargs=4, type=float, required=True, metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"),
                        help="the top's strap pair, offset to the first strap's center from the die's west edge")
    parser.add_argument("--partition-straps", nargs=4, type=float, required=True, metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"),
                        help="the partition's strap pair, offset to the first strap's center from its south edge")
    parser.add_argument("--origin", type=float, required=True, help="the partition's x in the top")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", default="M6")
    arguments = parser.parse_args()

    top_width, top_spacing, top_pitch, top_offset = arguments.top_straps
    own_width, own_spacing, own_pitch, own_offset = arguments.partition_straps
    width, height = arguments.size

    # The first strap of each pair is VSS, the second VDD.
    for index, net in enumerate(["VSS", "VDD"]):
        top_first = top_offset + index * (top_width + top_spacing)
        own_first = own_offset + index * (own_width + own_spacing)
        xs = [x - arguments.origin for x in centers(top_first, top_pitch, arguments.origin + top_width / 2,
                                                    arguments.origin + width - top_width / 2)]
        ys = centers(own_first, own_pitch, own_width / 2, height - own_width / 2)
        points = [f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x in xs for y in ys]
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
