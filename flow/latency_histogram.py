#!/usr/bin/env python3
"""Clock latency histogram of routed levels, as SVG"""

import argparse
import sys

COLOURS = ["#9a9a9a", "#2b6cb0", "#c05621", "#2f855a"]


def read_arrivals(path):
    arrivals = {"register": [], "sram": [], "partition": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in arrivals:
                sys.exit(f"latency-histogram: FAIL, {path} line {number} is not 'kind pin arrival': {line.strip()}")
            try:
                arrivals[fields[0]].append(float(fields[2]))
            except ValueError:
                sys.exit(f"latency-histogram: FAIL, {path} line {number} has no arrival: {line.strip()}")
    if not arrivals["register"]:
        sys.exit(f"latency-histogram: FAIL, {path} lists no register")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("series", nargs="+", help="LABEL=ARRIVALS")
    parser.add_argument("--bin", type=float, default=0.05)
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read each series and report its spread
    series = []
    for item in args.series:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"latency-histogram: FAIL, '{item}' is not LABEL=FILE")
        arrivals = read_arrivals(path)
        registers = arrivals["register"]
        mean = sum(registers) / len(registers)
        print(f"latency-histogram: {label}: {len(registers)} registers, mean {mean:.3f} ns, "
              f"{min(registers):.3f} to {max(registers):.3f} ns; SRAM clock pins "
              f"{min(arrivals['sram'], default=0):.3f} to {max(arrivals['sram'], default=0):.3f} ns")
        series.append((label, arrivals, mean))

    # Count registers by bin over the range of every series
    low = min(min(a["register"] + a["sram"] + a["partition"]) for _, a, _ in series)
    high = max(max(a["register"] + a["sram"] + a["partition"]) for _, a, _ in series)
    first = int(low / args.bin)
    last = int(high / args.bin) + 1
    counts = []
    for _, arrivals, _ in series:
        bins = [0] * (last - first + 1)
        for value in arrivals["register"]:
            bins[int(value / args.bin) - first] += 1
        counts.append(bins)
    peak = max(max(bins) for bins in counts)

    # Draw the bars side by side, the SRAM and partition pins as ticks, and each mean as a line
    width, height, left, bottom, top = 760, 380, 60, 70, 40
    plot_width = width - left - 20
    plot_height = height - bottom - top
    slot = plot_width / len(counts[0])
    bar = slot / (len(series) + 0.5)
    scale = lambda value: left + (value / args.bin - first) * slot
    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" font-family="sans-serif" font-size="12">',
              f'<rect width="{width}" height="{height}" fill="white"/>',
              f'<text x="{left}" y="20" font-size="14">{args.title}</text>']
    for index, (label, arrivals, mean) in enumerate(series):
        colour = COLOURS[index % len(COLOURS)]
        for position, count in enumerate(counts[index]):
            if count:
                bar_height = count / peak * plot_height
                x = left + position * slot + index * bar
                shapes.append(f'<rect x="{x:.1f}" y="{top + plot_height - bar_height:.1f}" width="{bar:.1f}" '
                              f'height="{bar_height:.1f}" fill="{colour}"/>')
        for kind, tick in (("sram", 10), ("partition", 18)):
            for value in arrivals[kind]:
                x = scale(value)
                shapes.append(f'<line x1="{x:.1f}" x2="{x:.1f}" y1="{top + plot_height + 4}" '
                              f'y2="{top + plot_height + 4 + tick}" stroke="{colour}" stroke-width="2"/>')
        x = scale(mean)
        shapes.append(f'<line x1="{x:.1f}" x2="{x:.1f}" y1="{top}" y2="{top + plot_height}" stroke="{colour}" '
                      f'stroke-dasharray="4 3"/>')
        shapes.append(f'<rect x="{width - 250}" y="{top + index * 18}" width="12" height="12" fill="{colour}"/>')
        shapes.append(f'<text x="{width - 232}" y="{top + index * 18 + 11}">{label}, mean {mean:.2f} ns</text>')

    # Axes, with a label every 0.5 ns
    shapes.append(f'<line x1="{left}" x2="{left + plot_width}" y1="{top + plot_height}" y2="{top + plot_height}" stroke="black"/>')
    shapes.append(f'<line x1="{left}" x2="{left}" y1="{top}" y2="{top + plot_height}" stroke="black"/>')
    tick = first * args.bin
    while tick <= last * args.bin:
        if abs(tick / 0.5 - round(tick / 0.5)) < 1e-6:
            shapes.append(f'<text x="{scale(tick):.1f}" y="{top + plot_height + 38}" text-anchor="middle">{tick:.1f}</text>')
        tick += args.bin
    shapes.append(f'<text x="{left + plot_width / 2}" y="{height - 8}" text-anchor="middle">'
                  'late clock arrival at slow (ns); ticks below: SRAM (short) and partition (long) clock pins</text>')
    shapes.append(f'<text x="14" y="{top + plot_height / 2}" transform="rotate(-90 14 {top + plot_height / 2})" '
                  f'text-anchor="middle">registers per {args.bin:.2f} ns</text>')
    shapes.append(f'<text x="{left - 6}" y="{top + 10}" text-anchor="end">{peak}</text>')
    shapes.append("</svg>")
    with open(args.output, "w") as file:
        file.write("\n".join(shapes) + "\n")
    print(f"latency-histogram: {args.output} written")


if __name__ == "__main__":
    main()
