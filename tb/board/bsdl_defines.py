#!/usr/bin/env python3
"""Writes the BSDL attributes that the board's chain test needs as Verilog defines."""

import re
import sys


def attribute(text, name):
    match = re.search(r"attribute\s+" + name + r"\s+of\s+\w+\s*:\s*entity\s+is\s+(.*?);",
                      text, re.S)
    if not match:
        sys.exit(f"bsdl_defines.py: no {name} in the BSDL")
    return match.group(1)


def joined_strings(value):
    return "".join(re.findall(r'"([^"]*)"', value))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bsdl_defines.py BSDL OUTPUT")
    with open(sys.argv[1]) as source:
        text = "\n".join(line.split("--")[0] for line in source)

    ir_length = int(attribute(text, "INSTRUCTION_LENGTH"))
    boundary_length = int(attribute(text, "BOUNDARY_LENGTH"))
    capture = joined_strings(attribute(text, "INSTRUCTION_CAPTURE")).upper()
    idcode = joined_strings(attribute(text, "IDCODE_REGISTER")).upper()

    opcodes = {}
    for name, codes in re.findall(r"(\w+)\s*\(([01,\s]+)\)",
                                  joined_strings(attribute(text, "INSTRUCTION_OPCODE"))):
        opcodes[name] = codes.replace(",", " ").split()

    if not re.fullmatch(r"[01X]{%d}" % ir_length, capture):
        sys.exit(f"bsdl_defines.py: INSTRUCTION_CAPTURE {capture} is not {ir_length} bits")
    if not re.fullmatch(r"[01X]{32}", idcode):
        sys.exit(f"bsdl_defines.py: IDCODE_REGISTER has {len(idcode)} bits, not 32")
    for name in ("BYPASS", "SAMPLE", "IDCODE"):
        if name not in opcodes:
            sys.exit(f"bsdl_defines.py: no {name} opcode")
        if any(len(code) != ir_length for code in opcodes[name]):
            sys.exit(f"bsdl_defines.py: {name} opcode is not {ir_length} bits")

    # X bits of a capture value are left unchecked, so the mask clears them.
    lines = [
        f"`define BSDL_IR_LENGTH {ir_length}",
        f"`define BSDL_IR_CAPTURE {ir_length}'b{capture.replace('X', '0')}",
        f"`define BSDL_IR_CAPTURE_MASK {ir_length}'b"
        + "".join("0" if bit == "X" else "1" for bit in capture),
        f"`define BSDL_IDCODE 32'b{idcode.replace('X', '0')}",
        "`define BSDL_IDCODE_MASK 32'b" + "".join("0" if bit == "X" else "1" for bit in idcode),
        f"`define BSDL_BOUNDARY_LENGTH {boundary_length}",
        f"`define BSDL_OP_BYPASS {ir_length}'b{opcodes['BYPASS'][0]}",
        f"`define BSDL_OP_SAMPLE {ir_length}'b{opcodes['SAMPLE'][0]}",
        f"`define BSDL_OP_IDCODE {ir_length}'b{opcodes['IDCODE'][0]}",
    ]
    with open(sys.argv[2], "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
