#!/usr/bin/env python3
# ============================================================================
# hash_rank.py   Rank of the bucket and fingerprint hash rows
# ============================================================================
import argparse
import sys

KEY_BITS = 112


def crc(message, poly):
    state = 0
    for bit in range(KEY_BITS - 1, -1, -1):
        feedback = ((state >> 31) & 1) ^ ((message >> bit) & 1)
        state = ((state << 1) & 0xFFFFFFFF) ^ (poly if feedback else 0)
    return state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--poly0", type=lambda x: int(x, 0), default=0x04C11DB7)
    parser.add_argument("--poly1", type=lambda x: int(x, 0), default=0x1EDC6F41)
    args = parser.parse_args()

    # Seeds of zero make the mix the identity, so each output bit is a linear
    # function of the key and the rows can be ranked over GF(2).
    columns = []
    for bit in range(KEY_BITS):
        hash0 = crc(1 << bit, args.poly0)
        hash1 = crc(1 << bit, args.poly1)
        columns.append((hash0 & 0x1FFFFF) | ((hash1 & 0x1FF) << 21))

    basis = []
    for column in columns:
        for vector in basis:
            column = min(column, column ^ vector)
        if column:
            basis.append(column)

    rank = len(basis)
    print(f"FIGURE hash_rows_rank {rank} of 30 (b0 9, fp 12, b1 9)")
    if rank != 30:
        print("FAIL: b1 depends on b0 and fp, so the two bucket choices are not independent")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
