# Cell density map of a database, written as a PNG: 1 um bins by cell centre,
# white = empty, dark blue = full, macros grey, 3 pixels per um.
# Usage: openroad -python -exit scripts/density_map.py DATABASE.odb OUT.png
import odb, sys, zlib, struct
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron(); die = block.getDieArea()
S = 3  # pixels per um
W = int(die.xMax() / dbu) + 1; H = int(die.yMax() / dbu) + 1
area = [[0.0] * W for _ in range(H)]; mac = [[False] * W for _ in range(H)]
for inst in block.getInsts():
    b = inst.getBBox(); m = inst.getMaster()
    x0, y0, x1, y1 = b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu
    if m.isBlock():
        for y in range(int(y0), min(H, int(y1) + 1)):
            for x in range(int(x0), min(W, int(x1) + 1)): mac[y][x] = True
        continue
    if m.getName().startswith(("TAPCELL", "FILL")): continue
    cx, cy = int((x0 + x1) / 2), int((y0 + y1) / 2)
    if 0 <= cx < W and 0 <= cy < H: area[cy][cx] += (x1 - x0) * (y1 - y0)
rows = []
for py in range(H * S):
    y = H - 1 - py // S
    row = bytearray([0])
    for px in range(W * S):
        x = px // S
        if mac[y][x]: row += bytes((150, 150, 150)); continue
        d = min(1.0, area[y][x])
        row += bytes((int(255 - 235 * d), int(255 - 200 * d), int(255 - 80 * d)))
    rows.append(bytes(row))
raw = b"".join(rows)
def chunk(t, data): return struct.pack(">I", len(data)) + t + data + struct.pack(">I", zlib.crc32(t + data) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", W * S, H * S, 8, 2, 0, 0, 0)) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
print("written", W * S, H * S)
