import struct
import sys
import zlib

import numpy as np

# unit of each instance, from its hierarchical name
UNITS = [
    ("g_lane", (230, 120, 40)),
    ("u_lane_aligner", (200, 60, 60)),
    ("g_histogram", (60, 140, 200)),
    ("u_power_loops", (150, 90, 200)),
    ("u_channel_gain", (90, 170, 90)),
    ("u_tilt_equalizer", (40, 130, 60)),
    ("u_spectrum_monitor", (220, 180, 40)),
    ("g_canceller", (200, 50, 140)),
    ("u_output_combiner", (20, 20, 20)),
    ("u_apb_bridge", (100, 100, 100)),
    ("u_register_file", (150, 150, 150)),
]
OTHER = (190, 200, 215)
MACRO = (70, 70, 90)
SCALE = 0.5


# the ECO's cells, in red: the name prefixes given as a third argument, comma-separated (default: release 1.1's)
HIGHLIGHT = (255, 0, 0)
highlights = tuple(sys.argv[3].split(",")) if len(sys.argv) > 3 else ("eco1_",)


def colour(name):
    if name.startswith(highlights):
        return HIGHLIGHT
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


boxes_path, png_path = sys.argv[1], sys.argv[2]
lines = open(boxes_path).read().split("\n")
_, die_x, die_y = lines[0].split()
width = int(float(die_x) * SCALE) + 1
height = int(float(die_y) * SCALE) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)

for line in lines[1:]:
    if not line:
        continue
    kind, name, x0, y0, x1, y1 = line.split()
    left, right = int(float(x0) * SCALE), max(int(float(x1) * SCALE), int(float(x0) * SCALE) + 1)
    bottom, top = int(float(y0) * SCALE), max(int(float(y1) * SCALE), int(float(y0) * SCALE) + 1)
    rgb = MACRO if kind == "macro" else colour(name)
    image[height - top:height - bottom, left:right] = rgb

write_png(png_path, image)
