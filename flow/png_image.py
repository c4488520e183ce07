# PNG writer for the placement pictures
import struct
import zlib


def write_png(path, width, height, lines, note):
    """Write an RGB picture whose lines are rows of (r, g, b) bytes, each after a filter byte."""

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", b"Comment\x00" + note.encode())
    png += chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)
