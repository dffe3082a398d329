#!/usr/bin/env python3
"""Count the distinct layout windows that several DRC draws of the sign-off command covered.

Each draw leaves its windows as GDS files (drc/window*.gds in the run's output folder). A
window cut in two draws differs only in the library and structure dates that GDS records,
so each file is hashed with those dates zeroed; files with equal hashes are one window.

Usage: drc_windows.py FOLDER [FOLDER ...]   (each FOLDER holds one draw's window*.gds)
"""
import glob
import hashlib
import os
import sys

# Record headers of BGNLIB and BGNSTR: a length of 28 bytes, then the record type; the
# 24 bytes after the header are the two dates
DATED_RECORDS = (b'\x00\x1c\x01\x02', b'\x00\x1c\x05\x02')


def window_key(path):
    data = bytearray(open(path, 'rb').read())
    if data[2:4] != b'\x00\x02':
        raise SystemExit(f'{path}: not a GDS file')
    for header in DATED_RECORDS:
        at = data.find(header)
        while at >= 0:
            data[at + 4:at + 28] = bytes(24)
            at = data.find(header, at + 28)
    return hashlib.sha1(data).hexdigest()


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    draws = {}
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
        if not files:
            raise SystemExit(f'{folder}: no window*.gds')
        draws[folder] = {window_key(path) for path in files}
        print(f'{folder}: {len(files)} window files, {len(draws[folder])} distinct windows')
    print(f'distinct windows over the {len(draws)} draws: {len(set().union(*draws.values()))}')


if __name__ == '__main__':
    main(sys.argv[1:])
