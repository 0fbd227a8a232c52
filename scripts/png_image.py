# =============================================================================
# png_image.py
# Minimal RGB PNG writer for the map scripts
# =============================================================================

import struct
import zlib


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def write_png(path, width, height, lines):
    """Each line is the raw bytes of one pixel row, top row first, with its
    filter byte in front."""
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(png_chunk(b"IHDR", header))
        output.write(png_chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        output.write(png_chunk(b"IEND", b""))
