#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
THREADS = int(os.environ.get("CHECK_THREADS", "4"))

TOP_LEVEL = "rob_top"
WORK = os.environ.get("CHECKS_WORK") or os.path.join(BUILD, "checks")

SLICES = 4
SLICE_CHAINS = 4
TOP_CHAINS = 20
MACROS = ["fakeregfile_128x64", "fakeram7_2048x39", "fakeregfile_32x46"]
KIT_LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["RVT", "LVT", "SLVT"]


class CheckError(Exception):
    pass


def level_folder(level):
    return level


def level_dir(level):
    return os.path.join(BUILD, level_folder(level))


def signoff_dir(level):
    return os.path.join(BUILD, "signoff", level_folder(level))


def rtl_dir():
    return os.environ.get("TOP_RTL", os.path.join(ROOT, "rtl"))


def top_sdc():
    """The constraint files that the top's sign-off configuration gives its modes, in order, as one Tcl list."""
    config = os.path.join(ROOT, "signoff", f"{TOP_LEVEL}.toml")
    if not os.path.isfile(config):
        raise CheckError(f"no sign-off configuration {os.path.relpath(config, ROOT)}")
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    lists = {tuple(mode.get("sdc", [])) for mode in modes}
    if len(lists) != 1 or not next(iter(lists)):
        raise CheckError(f"{os.path.relpath(config, ROOT)} gives its modes {len(lists)} different lists of "
                         "constraint files, not one")
    return " ".join(require(os.path.join(ROOT, path), "top constraints") for path in next(iter(lists)))


def run(command, log, timeout, cwd=ROOT):
    # output goes straight to the log, so a long simulation can be followed while it runs
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    with open(log, errors="replace") as handle:
        output = handle.read()
    if result.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}\n{tail}")
    return output


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} ({os.path.relpath(path, ROOT)})")
    return path


# cell models

def kit_liberty():
    files = []
    for library in KIT_LIBRARIES:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                  f"asap7sc7p5t_{library}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no slow Liberty for {library} {flavour} under {PLATFORM}")
            files.append(found[0])
    return files


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(#;]", handle.read(), re.M))


def cell_models(work, netlists):
    os.makedirs(work, exist_ok=True)
    kit_cells = require(os.path.join(ROOT, "models", "kit_cells.v"), "kit cell models")
    own = module_names(kit_cells)
    generated = os.path.join(work, "asap7_cells.v")

    # yosys builds gates and flops from each Liberty function; the clock gate has none
    script = [f"read_liberty -ignore_miss_func {path}" for path in kit_liberty()]
    script.append("delete " + " ".join(sorted(own)))
    script.append(f"write_verilog -noattr {generated}")
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(work, "models.log"), 300)

    # with RANDOM_START every flop and latch powers up at a random value instead of X
    with open(generated) as handle:
        text = handle.read()
    text = re.sub(r"^([ \t]*)reg (\S+);$", r"\1reg \2;\n`ifdef RANDOM_START\n\1initial \2 = $random;\n`endif", text,
                  flags=re.M)
    with open(generated, "w") as handle:
        handle.write(text)

    # with RANDOM_START the macros also power up holding random words, as the silicon does
    models = [kit_cells, generated]
    for macro in MACROS:
        source = require(os.path.join(ROOT, "models", f"{macro}.v"), f"model of {macro}")
        with open(source) as handle:
            text = handle.read()
        memory = re.search(r"^([ \t]*)reg\s*\[\d+:0\]\s*(\w+)\s*\[0:(\d+)\];$", text, re.M)
        if not memory:
            raise CheckError(f"no memory array found in {source}")
        indent, name, last = memory.groups()
        outputs = re.findall(r"output\s+reg\s*\[\d+:0\]\s*(\w+)", text)
        fill = (f"\n`ifdef RANDOM_START\n{indent}initial begin\n{indent}  for (int index = 0; index <= {last}; index++) begin\n"
                f"{indent}    {name}[index] = {{$random, $random}};\n{indent}  end\n")
        fill += "".join(f"{indent}  {output} = {{$random, $random}};\n" for output in outputs)
        fill += f"{indent}end\n`endif"
        copy = os.path.join(work, f"{macro}.v")
        with open(copy, "w") as handle:
            handle.write(text[:memory.end()] + fill + text[memory.end():])
        models.append(copy)

    known = set(own) | module_names(generated) | set(MACROS)
    used = set()
    defined = set()
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        used |= set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M))
        defined |= module_names(netlist)

    # physical-only cells have no function and no pins; the tree's other clock gates behave as the kit's ICGx1
    empty = os.path.join(work, "physical_cells.v")
    with open(empty, "w") as handle:
        for cell in sorted(used - known - defined):
            if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell):
                handle.write(f"module {cell} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                             f"  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
            elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                handle.write(f"module {cell}; endmodule\n")
            else:
                raise CheckError(f"no simulation model for {cell}")
    models.append(empty)
    return models


# netlists

def openroad(script, work, name, timeout=900):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), path],
        os.path.join(work, f"{name}.log"), timeout)


def lef_files(level):
    files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    files += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    if level == "rob_top":
        files.append(require(os.path.join(BUILD, "rob_slice", "rob_slice.lef"), "slice abstract"))
    return files


def flat_netlist(level, work, allow_synth=False):
    os.makedirs(work, exist_ok=True)
    folder = level_dir(level)
    final = os.path.join(folder, "final.v")
    if os.path.isfile(final):
        return final, "final"

    # the database is copied first because the flow may be rewriting it
    out = os.path.join(work, f"{level}.v")
    for stage in ("final", "placed"):
        database = os.path.join(folder, f"{stage}.odb")
        if os.path.isfile(database):
            copy = os.path.join(work, f"{level}_{stage}.odb")
            shutil.copyfile(database, copy)
            openroad(f"read_db {copy}\nwrite_verilog {out}\n", work, f"{level}_netlist")
            return out, stage

    synth = os.path.join(folder, "synth.v")
    if allow_synth and os.path.isfile(synth):
        reads = "".join(f"read_lef {path}\n" for path in lef_files(level))
        openroad(f"{reads}read_verilog {synth}\nlink_design {level}\nwrite_verilog {out}\n", work, f"{level}_netlist")
        return out, "synthesized"

    raise CheckError(f"no placed or final netlist of {level} in {os.path.relpath(folder, ROOT)}")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[\d+\])?", expression[1:-1]):
            result.extend(bits(part))
        return result
    return [expression.lstrip("\\").replace(" ", "")]


def read_flat(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+\\?{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = re.sub(r"//[^\n]*", "", body)

    instances = []
    aliases = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            for left, right in zip(bits(assign.group(1)), bits(assign.group(2))):
                aliases[left] = right
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            if expression.strip():
                connected = bits(expression)
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, net in enumerate(reversed(connected)):
                        pins[f"{pin}[{index}]"] = net
        instances.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
    return instances, aliases


class Graph:
    def __init__(self, instances, aliases):
        self.loads = {}
        self.alias = dict(aliases)
        for master, name, pins in instances:
            for pin, net in pins.items():
                self.loads.setdefault(self.net(net), []).append((master, name, pin, pins))
        self.port_nets = {}
        for left, right in aliases.items():
            self.port_nets.setdefault(self.net(right), []).append(left)

    def net(self, name):
        for _ in range(10):
            if name not in self.alias:
                break
            name = self.alias[name]
        return name


# scan flops and slice pins add to a chain, buffers and clamps pass it through
def next_steps(graph, net, slice_chains, leaves_slice=False):
    found = []
    stack = [(graph.net(net), 0, leaves_slice)]
    visited = set()
    while stack:
        current, inversions, clamp_ahead = stack.pop()
        if (current, inversions, clamp_ahead) in visited:
            continue
        visited.add((current, inversions, clamp_ahead))
        for port in graph.port_nets.get(current, []):
            found.append(("port", port, inversions, None))
        if re.match(r"scan_out\[\d+\]$", current):
            found.append(("port", current, inversions, None))
        for master, name, pin, pins in graph.loads.get(current, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions + 1, pins.get("QN")))
            elif master == "rob_slice" and pin.startswith("scan_in["):
                chain = int(pin[8:-1])
                length, inverting = slice_chains[chain]
                found.append(("slice", f"{name}/{chain}", inversions + inverting, pins.get(f"scan_out[{chain}]"),
                              length))
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and "Y" in pins:
                stack.append((graph.net(pins["Y"]), inversions + (1 if master.startswith("INV") else 0), clamp_ahead))
            # a chain meets a clamp only on its way out of a slice, on either pin, since repair swaps an
            # upsized clamp's inputs. Nowhere else is a clamp followed, because the clamp enable fans
            # out to every clamped scan_out and would reach the flops that end the slice chains.
            elif re.match(r"AND2", master) and "clamp" in name and clamp_ahead and pin in ("A", "B") and "Y" in pins:
                stack.append((graph.net(pins["Y"]), inversions, False))
    return list(dict.fromkeys(found))


def clock_root(graph, drivers, net):
    """The net at the root of a flop's clock, through the tree's buffers, inverters and gates."""
    net = graph.net(net)
    for _ in range(100):
        if net not in drivers:
            return net
        master, pins = drivers[net]
        source = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
        if source is None:
            return net
        net = graph.net(source)
    return net


def trace_chains(path, module, chains, slice_chains=None):
    """Length and inversion of each chain from scan_in[c] to scan_out[c], with its flops in order."""
    instances, aliases = read_flat(path, module)
    graph = Graph(instances, aliases)
    result = {}
    members = {}
    for chain in chains:
        length = 0
        inversions = 0
        net = f"scan_in[{chain}]"
        leaves_slice = False
        flops = []
        seen = set()
        while True:
            found = [step for step in next_steps(graph, net, slice_chains, leaves_slice) if step[0] != "port"
                     or step[1] == f"scan_out[{chain}]"]
            if len(found) != 1:
                where = f"after {length} flops"
                names = ", ".join(step[1] for step in found[:4]) or "nothing"
                raise CheckError(f"{module} chain {chain}: {where} the chain reaches {names}")
            kind, name, step_inversions, output = found[0][:4]
            inversions += step_inversions
            if kind == "port":
                break
            length += found[0][4] if kind == "slice" else 1
            if output is None:
                raise CheckError(f"{module} chain {chain}: {name} has no scan output connected")
            if name in seen:
                raise CheckError(f"{module} chain {chain} returns to {name} and does not end")
            seen.add(name)
            if kind == "flop":
                flops.append(name)
            net = output
            leaves_slice = kind == "slice"
        result[chain] = (length, inversions % 2)
        members[chain] = flops
    return result, members


def check_membership(path, module, members):
    """Every scan flop on exactly one chain, and every chain on one clock."""
    instances, aliases = read_flat(path, module)
    graph = Graph(instances, aliases)
    drivers = {}
    clocks = {}
    for master, name, pins in instances:
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[graph.net(pins[pin])] = (master, pins)
        if master.startswith("SDFH"):
            clocks[name] = pins.get("CLK")

    failures = []
    chains_of = {}
    for chain, flops in members.items():
        for flop in flops:
            chains_of.setdefault(flop, []).append(chain)
    shared = sorted(flop for flop, chains in chains_of.items() if len(chains) > 1)
    if shared:
        failures.append(f"{len(shared)} flops on more than one chain, first {shared[0]} on {chains_of[shared[0]]}")
    missing = sorted(set(clocks) - set(chains_of))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    for chain, flops in sorted(members.items()):
        roots = sorted({clock_root(graph, drivers, clocks[flop]) for flop in flops if clocks.get(flop)})
        print(f"{module} chain {chain}: {len(flops)} own flops, clock {', '.join(roots) or 'none'}")
        if len(roots) > 1:
            failures.append(f"chain {chain} has flops on {len(roots)} clocks: {', '.join(roots)}")
    print(f"{module}: {len(chains_of)} of {len(clocks)} scan flops on the chains")
    return failures


# simulation

def icarus(benches, netlists, models, work, name, plusargs=(), defines=(), timeout=1800):
    binary = os.path.join(work, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-I", work, "-s", os.path.splitext(os.path.basename(benches[0]))[0]]
    command += [f"-D{define}" for define in defines]
    command += list(benches) + list(netlists) + list(models)
    run(command, os.path.join(work, f"{name}_compile.log"), 900)
    return run(["vvp", "-n", binary] + list(plusargs), os.path.join(work, f"{name}.log"), timeout)


def bench_path(name):
    return require(os.path.join(ROOT, "tests", "sim", f"{name}.sv"), f"bench {name}")


def judge(output, chains, word):
    failures = [re.sub(r"^FAIL ", "", line) for line in output.splitlines()
                if "FAIL" in line or "ERROR" in line.upper()]
    passed = set(int(number) for number in re.findall(r"^chain (\d+): .*intact$", output, re.M))
    missing = sorted(set(chains) - passed)
    if missing:
        failures.append(f"no result for chains {missing}")
    if f"{word} PASS" not in output.splitlines():
        failures.append(f"the bench did not end with {word} PASS")
    return failures


def probe(path, instance, pin):
    """A bench path to a pin of one instance, for flat and hierarchical netlists alike."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\S+\s+(\\\S+|\S+)\s*\(", line)
            if match and re.fullmatch(instance, match.group(1).lstrip("\\")):
                name = match.group(1)
                return f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"
    raise CheckError(f"{path} has no instance {instance}")


def plant_fault(netlist, work):
    """A copy of the netlist with the first chain cut after its fifth flop."""
    with open(netlist) as handle:
        text = handle.read()
    flops = list(re.finditer(r"(SDFH\w+\s+\S+\s*\([^;]*?\.SI\()([^)]*)(\))", text))
    if len(flops) < 6:
        raise CheckError("too few scan flops to plant a fault")
    target = flops[5]
    faulty = text[:target.start(2)] + "1'b0" + text[target.end(2):]
    copy = os.path.join(work, "faulty_" + os.path.basename(netlist))
    with open(copy, "w") as handle:
        handle.write(faulty)
    return copy, target.group(1).split()[1]


def check_slice(args, work):
    netlist, stage = flat_netlist("rob_slice", work)
    good_netlist = netlist
    print(f"rob_slice: {stage} netlist {os.path.relpath(netlist, ROOT)}")
    chains, members = trace_chains(netlist, "rob_slice", range(SLICE_CHAINS))
    failures = check_membership(netlist, "rob_slice", members)
    if args.plant_fault:
        # the trace above was taken on the good netlist, so the simulation must find the cut
        netlist, flop = plant_fault(netlist, work)
        print(f"rob_slice: planted a constant on the scan input of {flop}")
    models = cell_models(work, [netlist])
    plusargs = [f"+length{chain}={length}" for chain, (length, _) in chains.items()]
    plusargs += [f"+invert{chain}={inverting}" for chain, (_, inverting) in chains.items()]
    for chain, (length, inverting) in chains.items():
        print(f"rob_slice chain {chain}: {length} flops, {'inverting' if inverting else 'not inverting'}")
    output = icarus([bench_path("slice_scan_tb"), bench_path("scan_driver")], [netlist], models, work, "slice_scan", plusargs=plusargs)
    print(output.strip())
    return chains, good_netlist, failures + judge(output, chains, "SCAN")


def check_top(args, work, slice_chains, slice_netlist):
    failures = []
    netlist, stage = flat_netlist("rob_top", work, allow_synth=args.allow_synth)
    print(f"rob_top: {stage} netlist {os.path.relpath(netlist, ROOT)}")

    chains = {}
    members = {}
    for chain in range(TOP_CHAINS):
        try:
            lengths, flops = trace_chains(netlist, "rob_top", [chain], slice_chains)
            chains.update(lengths)
            members.update(flops)
        except CheckError as error:
            failures.append(str(error))
    if len(chains) == TOP_CHAINS:
        failures += check_membership(netlist, "rob_top", members)
    for chain, (length, inverting) in chains.items():
        print(f"rob_top chain {chain}: {length} flops, {'inverting' if inverting else 'not inverting'}")
    if not chains:
        return failures

    models = cell_models(work, [netlist, slice_netlist])
    # Each probe is high while any slice's clamp of its kind is closed. iverilog drops escaped names given with -D,
    # so the probes go in through an include file.
    data_enables = [probe(netlist, f"u_iso{s}.u_{clamp}_clamp_gate", "Y") for s in range(SLICES)
                    for clamp in ("data", "credit")]
    status_enables = [probe(netlist, f"u_iso{s}.u_status_clamp_gate", "Y") for s in range(SLICES)]
    with open(os.path.join(work, "probes.svh"), "w") as handle:
        handle.write("`define DATA_CLAMP (" + " | ".join(data_enables) + ")\n")
        handle.write("`define STATUS_CLAMP (" + " | ".join(status_enables) + ")\n")
    plusargs = [f"+length{chain}={chains.get(chain, (0, 0))[0]}" for chain in range(TOP_CHAINS)]
    plusargs += [f"+invert{chain}={chains.get(chain, (0, 0))[1]}" for chain in range(TOP_CHAINS)]
    try:
        output = icarus([bench_path("top_scan_tb"), bench_path("scan_driver")], [netlist, slice_netlist], models,
                        work, "top_scan", plusargs=plusargs, timeout=3600)
    except CheckError as error:
        return failures + [str(error)]
    print(output.strip())
    return failures + judge(output, chains, "SCAN")


def main():
    parser = argparse.ArgumentParser(description="Flushes every scan chain of both levels through their netlists.")
    parser.add_argument("--level", choices=["both", "rob_slice"], default="both",
                        help="rob_slice flushes the slice alone; the top needs the slice's chains first")
    parser.add_argument("--allow-synth", action="store_true",
                        help="take the top's synthesized netlist while it has no placed one")
    parser.add_argument("--plant-fault", action="store_true",
                        help="cut the first slice chain in a copy of the netlist; the check must fail")
    args = parser.parse_args()

    failures = []
    try:
        scan_work = os.path.join(WORK, "scan_fault" if args.plant_fault else "scan")
        slice_chains, slice_netlist, slice_failures = check_slice(args, os.path.join(scan_work, "rob_slice"))
        failures += [f"rob_slice: {failure}" for failure in slice_failures]
        if args.level != "rob_slice":
            top_failures = check_top(args, os.path.join(scan_work, "rob_top"), slice_chains, slice_netlist)
            failures += [f"rob_top: {failure}" for failure in top_failures]
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan_shift: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
