#!/usr/bin/env python3
"""Synthesizes the rail protection logic and writes the cells and connections for the ECO stage."""
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

PREFIX = {"eco_power": "u_power/eco_", "eco_regs": "u_regs/eco_", "eco_mbist": "u_mbist/eco_"}
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]


def read_map(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 4 or fields[2] not in ("pin", "net", "loads"):
                sys.exit(f"stitch: {path}:{number}: cannot read '{line}'")
            if fields[2] == "net" and len(fields) != 4 or fields[2] != "net" and len(fields) != 5:
                sys.exit(f"stitch: {path}:{number}: wrong field count in '{line}'")
            rows.append((fields[0], fields[1], fields[2], fields[3:]))
    return rows


def liberty(work):
    # ABC reads one library, so the slow RVT groups are joined into one file
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    merged = os.path.join(work, "eco_cells_ss.lib")
    texts = []
    for group in LIB_GROUPS:
        found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib.gz"))
        if len(found) != 1:
            sys.exit(f"stitch: {len(found)} slow RVT libraries of group {group} in {folder}")
        with gzip.open(found[0], "rt") as handle:
            texts.append(handle.read())
    body = [text[text.index("cell ("):text.rindex("}")] for text in texts]
    with open(merged, "w") as handle:
        handle.write(texts[0][:texts[0].index("cell (")])
        handle.write("\n".join(body))
        handle.write("\n}\n")
    return merged


def synthesize(source, module, lib, work):
    out = os.path.join(work, f"{module}.json")
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in ["*x1p*", "*xp*", "ICG*", "SDF*", "DFF*", "TIE*"])
    script = (f"read_verilog {source}; synth -flatten -top {module}; abc -liberty {lib} {dont_use}; "
              f"opt_clean -purge; stat -liberty {lib}; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"{module}.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"stitch: yosys failed on {module}:\n{result.stdout}{result.stderr}")
    with open(out) as handle:
        return json.load(handle)["modules"][module]


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def brace(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    rows = read_map(args.map)
    lib = liberty(args.work)
    modules = sorted({row[0] for row in rows})
    unknown = [module for module in modules if module not in PREFIX]
    if unknown:
        sys.exit(f"stitch: no cell prefix for {unknown}")

    cells, inputs, outputs = [], [], []
    for module in modules:
        netlist = synthesize(args.logic, module, lib, args.work)
        prefix = PREFIX[module]
        bit_name = {}
        port_bits = {}
        for port, data in netlist["ports"].items():
            for index, bit in enumerate(data["bits"]):
                name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                if not isinstance(bit, int):
                    sys.exit(f"stitch: {module}.{name} is tied to {bit}")
                port_bits[name] = (data["direction"], bit)

        # every port bit is placed exactly once in the map
        mapped = {}
        for row_module, port, kind, target in rows:
            if row_module != module:
                continue
            if port not in port_bits:
                sys.exit(f"stitch: {module} has no port {port}")
            if port in mapped and port_bits[port][0] == "input":
                sys.exit(f"stitch: input {module}.{port} is mapped twice")
            mapped.setdefault(port, []).append((kind, target))
        missing = sorted(set(port_bits) - set(mapped))
        if missing:
            sys.exit(f"stitch: {module} ports not in the map: {missing}")

        # input bits read the design's nets; other bits become new nets
        for port, (direction, bit) in port_bits.items():
            if direction == "input":
                bit_name[bit] = f"{prefix}in_{port}"
        for port, (direction, bit) in port_bits.items():
            for kind, target in mapped[port]:
                entry = brace(" ".join([brace(port), kind] + [brace(item) for item in target]))
                if direction == "input":
                    inputs.append(brace(f"{brace(bit_name[bit])} {entry}"))
        for port, (direction, bit) in port_bits.items():
            for kind, target in mapped[port]:
                if direction == "output" and kind == "net":
                    bit_name[bit] = target[0]
        for index, (name, cell) in enumerate(sorted(netlist["cells"].items())):
            if not cell["type"].endswith("_ASAP7_75t_R"):
                sys.exit(f"stitch: {module} kept an unmapped cell {cell['type']}")
            pins = []
            for pin, bits in cell["connections"].items():
                bit = bits[0]
                if not isinstance(bit, int):
                    sys.exit(f"stitch: {module} cell {name} pin {pin} is tied to {bit}")
                pins.append(f"{pin} {brace(bit_name.setdefault(bit, f'{prefix}n{bit}'))}")
            cells.append(brace(f"{brace(prefix + str(index))} {cell['type']} {brace(' '.join(pins))}"))
        for port, (direction, bit) in port_bits.items():
            if direction != "output":
                continue
            if bit not in bit_name:
                sys.exit(f"stitch: output {module}.{port} is driven by no cell")
            for kind, target in mapped[port]:
                entry = brace(" ".join([brace(port), kind] + [brace(item) for item in target]))
                outputs.append(brace(f"{brace(bit_name[bit])} {entry}"))
        print(f"stitch: {module}: {len(netlist['cells'])} cells, {len(port_bits)} port bits")

    with open(args.out, "w") as handle:
        handle.write("# written by flow/eco/stitch.py from eco/rail_protection_logic.v and flow/eco/rail_map.txt\n")
        handle.write("set eco_cells " + tcl_list(cells) + "\n")
        handle.write("set eco_inputs " + tcl_list(inputs) + "\n")
        handle.write("set eco_outputs " + tcl_list(outputs) + "\n")
    print(f"stitch: {len(cells)} cells written to {args.out}")


if __name__ == "__main__":
    main()
