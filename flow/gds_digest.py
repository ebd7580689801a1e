"""SHA-256 of a GDS stream with the dates of its library and structure headers set to zero.

KLayout stamps BGNLIB and BGNSTR with the time of writing, so two streams of one layout differ only
there. Every other record enters the digest byte for byte.
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, 'rb') as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f'{path}: truncated record header at byte {at}')
        length, kind = struct.unpack('>HB', data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {at}')
        record = data[at:at + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        at += length
        if kind == 0x04:                                    # ENDLIB
            break
    if records == 0:
        raise ValueError(f'{path}: no records')
    return sha.hexdigest(), records


if __name__ == '__main__':
    for path in sys.argv[1:]:
        value, records = digest(path)
        print(f'{value}  {path}  ({records} records, dates left out)')
