#!/usr/bin/env python3
"""Placement picture of the top with the fitter's units and the other top units in colour, from a DEF."""
import argparse
import re
import struct
import zlib

# First matching pattern gives the colour. Unnamed gates take the colour of the unit named in the side file.
UNITS = [
    ("fitter, first multiplier", r"^u_fitter\.u_cmul_first\.", (230, 60, 60)),
    ("fitter, second multiplier", r"^u_fitter\.u_cmul_second\.", (250, 150, 40)),
    ("fitter, reciprocal", r"^u_fitter\.u_reciprocal\.", (200, 60, 200)),
    ("fitter, other", r"^u_fitter\.", (240, 220, 60)),
    ("capture", r"^u_capture\.", (60, 180, 240)),
    ("evaluator", r"^u_evaluator\.", (80, 220, 120)),
    ("crossbar and lane bus", r"^u_(xbar|lane_bus)\.", (160, 160, 255)),
    ("other top logic", r".", (150, 150, 150)),
]
BACKGROUND = (20, 20, 28)
MACRO = (90, 90, 110)
LANE = (45, 45, 60)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--sides", help="file of 'name 1' lines for unnamed gates placed with the fitter")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    fitter_gates = set()
    if args.sides:
        with open(args.sides) as handle:
            fitter_gates = {line.split()[0] for line in handle if line.strip().endswith(" 1")}

    die = None
    cells = []
    blocks = []
    sizes = {}
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not match:
                    continue
                name, master = match.group(1).replace("\\", ""), match.group(2)
                x, y = int(match.group(4)), int(match.group(5))
                if master.startswith("RM_IHPSG13") or master == "dpd_lane":
                    blocks.append((master, x, y))
                elif not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                    cells.append((name, x, y))
    if die is None:
        raise SystemExit("no DIEAREA in the DEF")

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (args.width * height))

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0)), min(height, int(y1) + 1)):
            start = (height - 1 - row) * args.width
            for column in range(max(0, int(x0)), min(args.width, int(x1) + 1)):
                pixels[(start + column) * 3:(start + column) * 3 + 3] = bytes(colour)

    # Block outlines come from the masters' sizes in the kit's LEFs, given in um.
    sizes = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97), "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
             "dpd_lane": (1109.76, 1330.56)}
    units_per_um = 1000.0
    for master, x, y in blocks:
        width, tall = sizes[master]
        colour = LANE if master == "dpd_lane" else MACRO
        fill(x * scale, y * scale, (x + width * units_per_um) * scale, (y + tall * units_per_um) * scale, colour)

    counts = {label: 0 for label, _, _ in UNITS}
    for name, x, y in cells:
        key = name
        if name in fitter_gates and not name.startswith("u_fitter."):
            key = "u_fitter.gate"
        for label, pattern, colour in UNITS:
            if re.search(pattern, key):
                counts[label] += 1
                px, py = x * scale, y * scale
                fill(px, py, px + 1, py + 1, colour)
                break
    write_png(args.png, args.width, height, pixels)
    for label, _, colour in UNITS:
        print(f"{label:28s} rgb{colour} {counts[label]} cells")


if __name__ == "__main__":
    main()
