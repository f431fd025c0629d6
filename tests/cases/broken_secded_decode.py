#!/usr/bin/env python3
"""Copy the SEC-DED decoder with bit 0 of one data bit's syndrome constant inverted, for the decoder test to fail on."""

import os
import sys

CONSTANT = "HAMMING'(data_position(i))"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: broken_secded_decode.py DECODER.sv OUTPUT.sv DATA_BITS INDEX")
    source, output, data_bits, index = sys.argv[1:]
    data_bits = int(data_bits)
    index = int(index)
    if not 0 <= index < data_bits:
        sys.exit(f"data bit {index} is outside a {data_bits}-bit code")

    with open(source) as handle:
        text = handle.read()
    if text.count(CONSTANT) != 1:
        sys.exit(f"{source} must hold {CONSTANT} exactly once")

    # only the given size and data bit change, as in one decoder instance of the netlist
    mutated = f"HAMMING'(data_position(i) ^ int'(DATA_BITS == {data_bits} && i == {index}))"
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text.replace(CONSTANT, mutated))
    print(f"{output}: {CONSTANT} with bit 0 inverted for data bit {index} at {data_bits} data bits")


if __name__ == "__main__":
    main()
