# Layout picture of a placed or routed database
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3
MACRO = (110, 110, 210)
BLOCKAGE = (255, 215, 215)
PIN = (220, 0, 0)
OUTLINE = (0, 0, 0)


def main(database_path, picture_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / units * PIXELS_PER_UM) + 1
    height = int(die.dy() / units * PIXELS_PER_UM) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def pixel(x, y):
        return int(x / units * PIXELS_PER_UM), height - 1 - int(y / units * PIXELS_PER_UM)

    def draw(box, colour, fill=True):
        left, bottom = pixel(box.xMin(), box.yMin())
        right, top = pixel(box.xMax(), box.yMax())
        for y in range(max(0, top), min(height, bottom + 1)):
            for x in range(max(0, left), min(width, right + 1)):
                if fill or y in (top, bottom) or x in (left, right):
                    image[y][x] = colour

    # Draw blockages, macros and cell density
    for blockage in block.getBlockages():
        draw(blockage.getBBox(), BLOCKAGE)
    area = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            draw(box, MACRO)
        elif inst.isPlaced():
            spot = pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            area[spot] = area.get(spot, 0) + box.getDX() * box.getDY()
    full = (units / PIXELS_PER_UM) ** 2
    for (x, y), covered in area.items():
        if 0 <= x < width and 0 <= y < height:
            shade = int(230 - 200 * min(1.0, covered / full))
            image[y][x] = (shade, min(255, shade + 30), shade)

    # Draw the core outline and the pins
    draw(block.getCoreArea(), OUTLINE, fill=False)
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getBPins():
            draw(pin.getBBox(), PIN)

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(value for colour in row for value in colour) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(picture_path, "wb") as stream:
        stream.write(png)
    print(f"picture: {width} x {height} pixels written to {picture_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
