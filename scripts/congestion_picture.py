# Global-route demand picture of a database with route guides
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3


def main(database_path, picture_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / units * PIXELS_PER_UM) + 1
    height = int(die.dy() / units * PIXELS_PER_UM) + 1
    demand = [[0] * width for _ in range(height)]

    # Count the guides over each pixel
    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            left = max(0, int(box.xMin() / units * PIXELS_PER_UM))
            right = min(width - 1, int(box.xMax() / units * PIXELS_PER_UM))
            top = max(0, height - 1 - int(box.yMax() / units * PIXELS_PER_UM))
            bottom = min(height - 1, height - 1 - int(box.yMin() / units * PIXELS_PER_UM))
            for y in range(top, bottom + 1):
                row = demand[y]
                for x in range(left, right + 1):
                    row[x] += 1
            guides += 1
    if guides == 0:
        sys.exit(f"congestion picture: {database_path} has no route guides")
    peak = max(max(row) for row in demand) or 1

    # Shade from white through yellow to red, macros outlined in blue
    image = []
    for row in demand:
        pixels = []
        for count in row:
            level = count / peak
            pixels.append((255, int(255 * (1 - level) ** 0.5), int(255 * max(0.0, 1 - 2 * level))))
        image.append(pixels)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        left, right = int(box.xMin() / units * PIXELS_PER_UM), int(box.xMax() / units * PIXELS_PER_UM)
        top = height - 1 - int(box.yMax() / units * PIXELS_PER_UM)
        bottom = height - 1 - int(box.yMin() / units * PIXELS_PER_UM)
        for x in range(max(0, left), min(width, right + 1)):
            image[max(0, top)][x] = image[min(height - 1, bottom)][x] = (60, 60, 200)
        for y in range(max(0, top), min(height, bottom + 1)):
            image[y][max(0, left)] = image[y][min(width - 1, right)] = (60, 60, 200)

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(value for colour in row for value in colour) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(picture_path, "wb") as stream:
        stream.write(png)
    print(f"congestion picture: {guides} guides, peak {peak} guides over one pixel, written to {picture_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
