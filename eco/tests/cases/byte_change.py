#!/usr/bin/env python3
"""Copy of a text file with one digit changed, the first one past the middle."""

import sys


def main():
    source, target = sys.argv[1:3]
    data = bytearray(open(source, "rb").read())
    offset = next((index for index in range(len(data) // 2, len(data)) if chr(data[index]).isdigit()), None)
    if offset is None:
        sys.exit(f"{source}: no digit past the middle")
    was = chr(data[offset])
    data[offset] = ord(str((int(was) + 1) % 10))
    with open(target, "wb") as copy:
        copy.write(data)
    line = data.count(b"\n", 0, offset) + 1
    print(f"{target}: byte {offset} (line {line}) changed from {was} to {chr(data[offset])}")


if __name__ == "__main__":
    main()
