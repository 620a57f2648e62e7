#!/usr/bin/env python3
"""Write the testbench's per-flop checks from a level's chain record."""
import re
import sys

SEGMENT = "u_xcorr/segment"
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(path):
    lengths = {}
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 3:
                lengths[int(fields[1])] = int(fields[2])
            elif fields[0] == "flop" and len(fields) == 4:
                flops.setdefault(int(fields[1]), {})[int(fields[2])] = fields[3]
            else:
                sys.exit(f"flop_probes.py: {path} line {number}: not a chain or flop line")
    if sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"flop_probes.py: {path}: chains are not numbered from 0")
    chains = []
    for chain in sorted(lengths):
        listed = flops.get(chain, {})
        if sorted(listed) != list(range(lengths[chain])):
            sys.exit(f"flop_probes.py: {path}: chain {chain} does not list positions 0 to {lengths[chain] - 1}")
        chains.append([listed[position] for position in range(lengths[chain])])
    if sorted(flops) != sorted(lengths):
        sys.exit(f"flop_probes.py: {path}: flops listed for a chain without a length")
    return chains


# OpenDB names escape brackets; the netlist gives such a name as an escaped identifier.
def identifier(name):
    name = name.replace("\\", "")
    return name if SIMPLE.match(name) else "\\" + name + " "


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: flop_probes.py OUTPUT CHAINS [PARTITION_CHAINS]")
    output = sys.argv[1]
    chains = read_chains(sys.argv[2])
    segments = read_chains(sys.argv[3]) if len(sys.argv) == 4 else None

    paths = []
    places = []
    for chain, names in enumerate(chains):
        inside = 0
        for position, name in enumerate(names):
            if name == SEGMENT:
                if segments is None or chain >= len(segments) or inside >= len(segments[chain]):
                    sys.exit(f"flop_probes.py: chain {chain} position {position} lies in a partition "
                             "segment that the partition's record does not cover")
                paths.append("dut.u_xcorr." + identifier(segments[chain][inside]))
                inside += 1
            else:
                paths.append("dut." + identifier(name))
            places.append((chain, position))
        if segments is not None and chain < len(segments) and inside != len(segments[chain]):
            sys.exit(f"flop_probes.py: chain {chain} passes {inside} partition flops, "
                     f"but the partition's segment has {len(segments[chain])}")

    with open(output, "w") as handle:
        handle.write(f"    localparam integer PROBED_FLOPS = {len(paths)};\n")
        handle.write("    wire [PROBED_FLOPS-1:0] probe_value;\n")
        handle.write("    reg  [31:0]             probe_place [0:PROBED_FLOPS-1];\n\n")
        for index, path in enumerate(paths):
            handle.write(f"    assign probe_value[{index}] = {path}.Q;\n")
        handle.write("\n    initial begin\n")
        for index, (chain, position) in enumerate(places):
            handle.write(f"        probe_place[{index}] = {{16'd{chain}, 16'd{position}}};\n")
        handle.write("    end\n")


if __name__ == "__main__":
    main()
