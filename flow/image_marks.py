"""Mark spare cells on a layout picture.

Reads the picture that flow/image.tcl drew and the spare list that it wrote beside it (IMAGE_MARKS), and
writes a copy with the free spares filled in white and the used ones (those that an ECO joined to the logic)
in yellow, each inside a yellow ring edged in black so that it shows at any scale. The picture spans the area given on the list's
first line, one pixel being RESOLUTION um, with y upwards in the layout and downwards in the picture.

    python3 flow/image_marks.py PICTURE.png MARKS.txt RESOLUTION OUT.png
"""

import sys

import klayout.lay as lay

WHITE = 0xFFFFFFFF
YELLOW = 0xFFFFFF00
BLACK = 0xFF000000


def main(picture, marks_path, resolution, out):
    resolution = float(resolution)
    image = lay.PixelBuffer.read_png(picture)
    width, height = image.width(), image.height()

    with open(marks_path) as marks:
        lines = [line.split() for line in marks if line.strip()]
    if not lines or lines[0][0] != "area" or len(lines[0]) != 5:
        sys.exit(f"image_marks: {marks_path} does not start with the picture's area")
    x0, y0, x1, y1 = (float(value) for value in lines[0][1:])
    expected = (int((x1 - x0) / resolution), int((y1 - y0) / resolution))
    if abs(expected[0] - width) > 1 or abs(expected[1] - height) > 1:
        sys.exit(f"image_marks: the picture is {width} x {height} pixels, the area at {resolution} um a pixel "
                 f"gives {expected[0]} x {expected[1]}")

    def pixel(x, y):
        return int((x - x0) / resolution), int((y1 - y) / resolution)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            image.set_pixel(px, py, colour)

    count = {"free": 0, "used": 0}
    used = []
    for fields in lines[1:]:
        if len(fields) != 6 or fields[0] not in count:
            sys.exit(f"image_marks: cannot read the line '{' '.join(fields)}' of {marks_path}")
        state, _name = fields[0], fields[1]
        left, bottom, right, top = (float(value) for value in fields[2:])
        count[state] += 1
        pl, pt = pixel(left, top)
        pr, pb = pixel(right, bottom)
        for px in range(pl, max(pl, pr) + 1):
            for py in range(pt, max(pt, pb) + 1):
                put(px, py, WHITE if state == "free" else YELLOW)
        if state == "used":
            used.append(((pl + pr) // 2, (pt + pb) // 2))

    # A ring round each used spare, drawn last so that free spares do not cover it
    ring = 8
    for cx, cy in used:
        for t, colour in ((-1, BLACK), (0, YELLOW), (1, YELLOW), (2, BLACK)):
            for d in range(-ring - 2, ring + 3):
                put(cx + d, cy - ring - t, colour)
                put(cx + d, cy + ring + t, colour)
                put(cx - ring - t, cy + d, colour)
                put(cx + ring + t, cy + d, colour)

    image.write_png(out)
    print(f"image_marks: {count['free']} free spares in white and {count['used']} used ones in yellow on {out}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
