#!/usr/bin/env python3
"""Picture of a clock tree's leaves from flow/lp/tree_dump.tcl's dump.

Writes a PPM picture, 1000 pixels wide: SRAMs in grey, each leaf net's
sinks joined to their driver by lines coloured by the driver's cell, and
prints the colour key. Usage: tree_image.py DUMP OUT.ppm
"""
import sys

COLOURS = {
    "clkbuf_4": "#4daf4a", "clkbuf_8": "#377eb8", "clkbuf_16": "#e41a1c",
    "sdlclkp_4": "#ff7f00", "clkbuf_2": "#984ea3",
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tree_image.py DUMP OUT.ppm")
    die = None
    srams, leaves = [], []
    with open(sys.argv[1]) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die" and len(fields) == 3:
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "sram" and len(fields) == 5:
                srams.append([float(value) for value in fields[1:]])
            elif fields[0] == "leaf" and len(fields) >= 6 and len(fields) % 2 == 0:
                cell = fields[1].replace("sky130_fd_sc_hd__", "")
                driver = (float(fields[2]), float(fields[3]))
                values = [float(value) for value in fields[4:]]
                leaves.append((cell, driver, list(zip(values[0::2], values[1::2]))))
            else:
                sys.exit(f"{sys.argv[1]}:{number}: unparsed line")
    if die is None or not leaves:
        sys.exit(f"{sys.argv[1]}: no die or no leaves")
    scale = 1000.0 / die[0]
    width, height = 1000, int(round(die[1] * scale))
    pixels = bytearray(b"\xff" * (width * height * 3))

    def plot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = colour

    def point(x, y):
        return int(x * scale), height - 1 - int(y * scale)

    for x0, y0, x1, y1 in srams:
        left, bottom = point(x0, y0)
        right, top = point(x1, y1)
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                plot(x, y, b"\xdd\xdd\xdd")
    counts = {}
    for cell, driver, sinks in leaves:
        colour = bytes.fromhex(COLOURS.get(cell, "#999999")[1:])
        counts[cell] = counts.get(cell, 0) + 1
        dx, dy = point(*driver)
        for x, y in sinks:
            sx, sy = point(x, y)
            steps = max(abs(sx - dx), abs(sy - dy), 1)
            for step in range(steps + 1):
                plot(dx + (sx - dx) * step // steps, dy + (sy - dy) * step // steps, colour)
    with open(sys.argv[2], "wb") as out:
        out.write(b"P6 %d %d 255\n" % (width, height) + bytes(pixels))
    for cell in sorted(counts):
        print(f"{cell} {COLOURS.get(cell, '#999999')} {counts[cell]} leaf nets")


if __name__ == "__main__":
    main()
