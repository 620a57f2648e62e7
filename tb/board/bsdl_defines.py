#!/usr/bin/env python3
"""Writes the BSDL attributes that the board's chain test needs as Verilog defines."""

import csv
import re
import sys

OUTPUT_FUNCTIONS = ("output2", "output3")
PIN_FUNCTIONS = ("input", "clock", "observe_only") + OUTPUT_FUNCTIONS
SUPPLY_PORTS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS", "nc": ""}


def fail(message):
    sys.exit(f"bsdl_defines.py: {message}")


def attribute(text, name):
    match = re.search(r"attribute\s+" + name + r"\s+of\s+\w+\s*:\s*entity\s+is\s+(.*?);",
                      text, re.S)
    if not match:
        fail(f"no {name} in the BSDL")
    return match.group(1)


def joined_strings(value):
    return "".join(re.findall(r'"([^"]*)"', value))


# Ports as name -> list of indices in declaration order, [None] for a scalar
def entity_ports(text):
    match = re.search(r"\bport\s*\((.*?)\)\s*;\s*use\b", text, re.S | re.I)
    if not match:
        fail("no port list in the BSDL")
    ports = {}
    for declaration in match.group(1).split(";"):
        found = re.match(r"\s*(\w+)\s*:\s*(\w+)\s+(bit_vector\s*\((\d+)\s+(downto|to)\s+(\d+)\)|bit)\s*$",
                         declaration, re.I)
        if not found:
            fail(f"cannot read the port declaration '{declaration.strip()}'")
        name, _, kind, left, direction, right = found.groups()
        if kind.lower() == "bit":
            ports[name] = [None]
        else:
            step = -1 if direction.lower() == "downto" else 1
            ports[name] = list(range(int(left), int(right) + step, step))
    return ports


# Pins as "name" or "name[index]" -> pin number
def pin_map(text, ports):
    match = re.search(r"constant\s+\w+\s*:\s*PIN_MAP_STRING\s*:=\s*(.*?);", text, re.S)
    if not match:
        fail("no PIN_MAP_STRING in the BSDL")
    pins = {}
    for name, numbers in re.findall(r"(\w+)\s*:\s*(\([^)]*\)|\d+)", joined_strings(match.group(1))):
        if name not in ports:
            fail(f"pin map names {name}, which is no port")
        numbers = [int(n) for n in re.findall(r"\d+", numbers)]
        if len(numbers) != len(ports[name]):
            fail(f"pin map gives {len(numbers)} pins for {name}, which has {len(ports[name])} bits")
        for index, number in zip(ports[name], numbers):
            pins[name if index is None else f"{name}[{index}]"] = number
    return pins


# Boundary cells as (port, index or None, function) by cell number
def boundary_cells(text, ports, length):
    cells = {}
    entries = re.findall(r"(\d+)\s*\(\s*(\w+)\s*,\s*([\w*]+)(?:\((\d+)\))?\s*,\s*(\w+)\s*,\s*(\w+)[^)]*\)",
                         joined_strings(attribute(text, "BOUNDARY_REGISTER")))
    for number, cell, port, index, function, _ in entries:
        number = int(number)
        if number in cells:
            fail(f"boundary cell {number} is given twice")
        if function.lower() not in PIN_FUNCTIONS:
            fail(f"boundary cell {number} has function {function}, which the board test cannot drive")
        index = int(index) if index else None
        if port not in ports or index not in ports[port]:
            fail(f"boundary cell {number} names {port}{'' if index is None else f'({index})'}, which is no port")
        cells[number] = (port, index, function.lower())
    if sorted(cells) != list(range(length)):
        fail(f"BOUNDARY_REGISTER has cells {sorted(cells)[:3]}... for a BOUNDARY_LENGTH of {length}")
    return cells


# The BSDL's pin map must give every lead the signal of the pad list.
def check_pad_list(pins, pad_list):
    try:
        with open(pad_list) as source:
            rows = list(csv.DictReader(line for line in source if not line.startswith("#")))
    except OSError as error:
        fail(f"cannot read {pad_list}: {error}")
    leads = {}
    for row in rows:
        leads[int(row["lead"])] = row["signal"]
    for pin, number in sorted(pins.items(), key=lambda item: item[1]):
        port = pin.split("[")[0]
        expected = SUPPLY_PORTS.get(port, pin)
        if leads.get(number) != expected:
            fail(f"pin map puts {pin} on lead {number}, where {pad_list} has '{leads.get(number)}'")
    missing = sorted(set(leads) - set(pins.values()))
    if missing:
        fail(f"{pad_list} has leads {missing} that the pin map leaves out")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bsdl_defines.py BSDL PAD_LIST DEFINES PIN_FUNCTION")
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
    lengths = {name: int(bits) for name, bits in
               re.findall(r"(\w+)\[(\d+)\]", joined_strings(attribute(text, "REGISTER_ACCESS")))}

    if not re.fullmatch(r"[01X]{%d}" % ir_length, capture):
        fail(f"INSTRUCTION_CAPTURE {capture} is not {ir_length} bits")
    if not re.fullmatch(r"[01X]{32}", idcode):
        fail(f"IDCODE_REGISTER has {len(idcode)} bits, not 32")
    for name in ("BYPASS", "SAMPLE", "PRELOAD", "EXTEST", "IDCODE", "MBIST_STATUS"):
        if name not in opcodes:
            fail(f"no {name} opcode")
        if any(not re.fullmatch(r"[01]{%d}" % ir_length, code) for code in opcodes[name]):
            fail(f"{name} opcode is not {ir_length} bits")
    if "MBIST_STATUS" not in lengths:
        fail("REGISTER_ACCESS gives no length for MBIST_STATUS")

    ports = entity_ports(text)
    pins = pin_map(text, ports)
    cells = boundary_cells(text, ports, boundary_length)
    check_pad_list(pins, sys.argv[2])

    # X bits of a capture value are left unchecked, so the mask clears them.
    bypass = opcodes["BYPASS"]
    lines = [
        f"`define BSDL_IR_LENGTH {ir_length}",
        f"`define BSDL_IR_CAPTURE {ir_length}'b{capture.replace('X', '0')}",
        f"`define BSDL_IR_CAPTURE_MASK {ir_length}'b"
        + "".join("0" if bit == "X" else "1" for bit in capture),
        f"`define BSDL_IDCODE 32'b{idcode.replace('X', '0')}",
        "`define BSDL_IDCODE_MASK 32'b" + "".join("0" if bit == "X" else "1" for bit in idcode),
        f"`define BSDL_BOUNDARY_LENGTH {boundary_length}",
        f"`define BSDL_STATUS_LENGTH {lengths['MBIST_STATUS']}",
        f"`define BSDL_OP_BYPASS {ir_length}'b{bypass[0]}",
        f"`define BSDL_OP_SAMPLE {ir_length}'b{opcodes['SAMPLE'][0]}",
        f"`define BSDL_OP_PRELOAD {ir_length}'b{opcodes['PRELOAD'][0]}",
        f"`define BSDL_OP_EXTEST {ir_length}'b{opcodes['EXTEST'][0]}",
        f"`define BSDL_OP_IDCODE {ir_length}'b{opcodes['IDCODE'][0]}",
        f"`define BSDL_OP_MBIST_STATUS {ir_length}'b{opcodes['MBIST_STATUS'][0]}",
        f"`define BSDL_BYPASS_COUNT {len(bypass)}",
        "`define BSDL_BYPASS_CODES {" + ", ".join(f"{ir_length}'b{code}" for code in reversed(bypass)) + "}",
        f"`define BSDL_OUTPUT_CELLS {boundary_length}'b"
        + "".join("1" if cells[n][2] in OUTPUT_FUNCTIONS else "0" for n in reversed(range(boundary_length))),
    ]

    with open(sys.argv[3], "w") as output:
        output.write("\n".join(lines) + "\n")

    # Each port P of w bits is read from the bench's vector P_pins, bit device * w + index.
    lines = [
        "// pin of boundary cell NUMBER on device DEVICE",
        "function automatic reg bsdl_pin(input integer number, input integer device);",
        "    begin",
        "        case (number)",
    ]
    for number in range(boundary_length):
        port, index, _ = cells[number]
        width = len(ports[port])
        offset = 0 if index is None else index - min(ports[port])
        lines.append(f"            {number}: bsdl_pin = {port}_pins[device * {width} + {offset}];")
    lines += [
        "            default: bsdl_pin = 1'bx;",
        "        endcase",
        "    end",
        "endfunction",
    ]
    with open(sys.argv[4], "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
