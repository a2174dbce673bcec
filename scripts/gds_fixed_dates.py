# ----------------------------------------------------------------------------
# gds_fixed_dates.py
# GDS copy with fixed library and structure dates
# ----------------------------------------------------------------------------

"""Usage: gds_fixed_dates.py IN OUT

Copies IN record by record and sets the modification and access dates of
BGNLIB and every BGNSTR to 1970-01-01 00:00:00. Every other byte is copied
unchanged."""

import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# The epoch stands for no date, as in reproducible builds
FIXED_DATES = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def fail(message):
    print(f"GDS DATES FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail(__doc__)
source, target = sys.argv[1:3]

try:
    data = open(source, "rb").read()
except OSError as error:
    fail(f"cannot read {source}: {error}")

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

pieces = []
position = 0
copied = 0
structures = 0
libraries = 0
ended = False
while position < len(data):
    if len(data) - position < 4:
        fail(f"{source}: a record header is cut at byte {position}")
    length, record = struct.unpack_from(">HH", data, position)
    if length < 4 or length % 2 or position + length > len(data):
        fail(f"{source}: record 0x{record:04x} of {length} bytes at byte {position}")
    if position == 0 and record != HEADER:
        fail(f"{source} does not start with a GDS header")

    if record in (BGNLIB, BGNSTR):
        if length != 4 + len(FIXED_DATES):
            fail(f"{source}: date record 0x{record:04x} of {length} bytes at byte {position}")
        pieces.append(data[copied:position + 4])
        pieces.append(FIXED_DATES)
        copied = position + length
        if record == BGNLIB:
            libraries += 1
        else:
            structures += 1

    position += length
    if record == ENDLIB:
        ended = True
        break

# Writers may pad the file to a block size with zeros after ENDLIB
if not ended:
    fail(f"{source} has no ENDLIB record")
if data[position:].strip(b"\0"):
    fail(f"{source} has data after ENDLIB")
if libraries != 1 or structures == 0:
    fail(f"{source}: {libraries} libraries and {structures} structures")
pieces.append(data[copied:])

with open(target, "wb") as output:
    output.write(b"".join(pieces))
print(f"GDS dates fixed: library and {structures} structures of {source}")
