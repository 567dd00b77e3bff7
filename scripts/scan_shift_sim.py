#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist: shift, capture, shift."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_FILES = ["SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "SIMPLE_RVT_TT_201020",
                 "AO_RVT_TT_201020", "OA_RVT_TT_201020"]
MARKER_BITS = 16
LENGTH_WINDOW = 8
SNAPSHOTS = 4
TARGET_CYCLES = 1500
PERIOD = 10.0
PHASE_STEP = 2.5
TEST_CLK_HIGH = 1.25


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def replace_file(path, text):
    partial = path.with_name(f"{path.name}.{os.getpid()}")
    partial.write_text(text)
    partial.replace(path)


# Run-time cell models
# Every Vt flavour gets a copy of the RVT models, whose delayed inputs become plain copies of the
# pins, since Icarus performs no timing checks. Without SDF the timing sections go and flops and
# latches get 20 ps to Q so that zero-delay clock trees cannot race. With SDF each cell keeps one
# plain path per input and output pair, whose rise and fall delays are parameters (rise_A_Y,
# fall_A_Y) that the annotated netlist sets per instance.
def simple_paths(match):
    pairs = sorted(set(re.findall(r"\(\s*(?:posedge\s+|negedge\s+)?(\w+)\s*=>\s*\(?\s*(\w+)", match.group(0))))
    if not pairs:
        return ""
    parameters = "".join(f"\tparameter real rise_{source}_{target} = 0.0, fall_{source}_{target} = 0.0;\n"
                         for source, target in pairs)
    paths = "".join(f"\t\t({source} => {target}) = (rise_{source}_{target}, fall_{source}_{target});\n"
                    for source, target in pairs)
    return f"{parameters}\tspecify\n{paths}\tendspecify\n"


def write_cell_models(build, annotated):
    stdcell = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    text = "".join((stdcell / f"asap7sc7p5t_{name}.v").read_text() for name in STDCELL_FILES)
    text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1ps", text)
    if annotated:
        text = re.sub(r"// Timing.*?(?=^endmodule)", simple_paths, text, flags=re.S | re.M)
    else:
        text = re.sub(r"// Timing.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", text, flags=re.M)
    text = re.sub(r"^(\s*wire )(delayed_[A-Z]+(?:, delayed_[A-Z]+)*);",
                  lambda match: match.group(1) + re.sub(r"delayed_([A-Z]+)", r"delayed_\1 = \1", match.group(2)) + ";",
                  text, flags=re.M)
    # Scan enable at each scan flop's own clock edge, against what the bench expects in that cycle
    text = re.sub(r"(^module SDFH\w+ .*?)^(\s*endmodule)",
                  r"\1\talways @(posedge CLK) if (scan_shift_tb.scan_enable_expected !== 1'bx && "
                  r'SE !== scan_shift_tb.scan_enable_expected) $display("E %0.3f %m %b", $realtime, SE);\n\2',
                  text, flags=re.S | re.M)
    flavors = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text) for flavor in ("R", "L", "SL")]
    path = build / "cells" / ("asap7_cells_sdf.v" if annotated else "asap7_cells.v")
    path.parent.mkdir(parents=True, exist_ok=True)
    replace_file(path, "".join(flavors))
    models = build / "models"
    models.mkdir(exist_ok=True)
    for model in sorted((ROOT / "tb/models").glob("*.v")):
        stripped = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", model.read_text(), flags=re.S | re.M)
        replace_file(models / model.name, stripped)
    return [path] + sorted(models.glob("*.v"))


# SDF into the netlist
# $sdf_annotate in Icarus 13 matches no COND or edge-qualified IOPATH, splits an escaped dot in
# a port path, and on a partition took about 3.5 minutes for the IOPATH entries and went on at
# about ten INTERCONNECT entries a second. The SDF's delays are therefore written into a copy of
# the netlist: each kit cell gets its path delays as parameters, and each load pin with a wire
# delay of at least 0.5 ps is fed through a delayed assign. A cell keeps one delay per input and
# output pair: the unconditional IOPATH, else the worst of the conditional ones, each taken from
# the corner's end of the triplet (maximum at SS, minimum at FF). Wires into the level's output
# ports are left out, since scan_out is sampled 9.75 ns into the cycle.
TRIPLET = re.compile(r"\(([^()]*)\)")
IOPATH = re.compile(r"(\(COND [^\n]*\n\s*)?\(IOPATH (\([a-z]+ \S+\)|\S+) (\S+) (\([^()]*\)) (\([^()]*\))\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) (\([^()]*\)) (\([^()]*\))\)")
STATEMENT = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*)\((.*?)\);", re.S | re.M)
WIRE_THRESHOLD = 0.0005


def sdf_value(triplet, pick):
    numbers = [float(part) for part in TRIPLET.fullmatch(triplet).group(1).split(":") if part.strip()]
    return pick(numbers) / 1000.0 if numbers else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(pin):
    parts = re.split(r"(?<!\\)/", pin)
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


def read_sdf(path, corner):
    pick = max if corner == "ss" else min
    cells = {}
    wires = {}
    for cell in path.read_text().split("\n (CELL\n")[1:]:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', cell).group(1)
        instance = unescape(re.search(r"\(INSTANCE ?([^)\n]*)\)", cell).group(1).strip())
        delay = cell.split("(TIMINGCHECK")[0]
        if not instance:
            for _, load, rise, fall in INTERCONNECT.findall(delay):
                values = (sdf_value(rise, pick), sdf_value(fall, pick))
                if None not in values and max(values) >= WIRE_THRESHOLD:
                    wires[split_pin(load)] = values
        elif re.search(r"_ASAP7_75t_(R|L|SL)$", celltype):
            arcs = {}
            for condition, source_pin, target_pin, rise, fall in IOPATH.findall(delay):
                source_pin = re.sub(r"^\([a-z]+ (\S+)\)$", r"\1", source_pin)
                entry = arcs.setdefault((source_pin, target_pin), {False: [[], []], True: [[], []]})
                for index, triplet in enumerate((rise, fall)):
                    value = sdf_value(triplet, pick)
                    if value is not None:
                        entry[bool(condition)][index].append(value)
            delays = {}
            for pair, entry in arcs.items():
                values = [pick(entry[False][index]) if entry[False][index]
                          else pick(entry[True][index]) if entry[True][index] else None for index in (0, 1)]
                known = [value for value in values if value is not None]
                if known:
                    delays[pair] = [value if value is not None else known[0] for value in values]
            cells[instance] = delays
    return cells, wires


def connections(body):
    """(pin, start, end) of each .PIN(expression) in an instance's connection list"""
    result = []
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth, index = 1, match.end()
        while depth:
            character = body[index]
            if character == "\\":
                index = re.compile(r"\s").search(body, index).start()
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        result.append((match.group(1), match.end(), index - 1))
    return result


def annotate_netlist(netlist, sdf, corner, model_paths, work):
    cells, wires = read_sdf(sdf, corner)
    pending = {}
    for (instance, pin), values in wires.items():
        port = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, bit = (port.group(1), int(port.group(2))) if port else (pin, None)
        pending.setdefault(instance, []).append((name, bit, values))
    text = netlist.read_text()
    declarations = {}
    counts = {"cells": 0, "wires": 0, "unused": 0}
    module = [None]
    seen = set()

    def rewrite(match):
        indent, master, gap, name, space, body = match.groups()
        if master == "module":
            module[0] = name
            return match.group(0)
        if master in ("input", "output", "wire", "inout", "assign"):
            return match.group(0)
        instance = name[1:] if name.startswith("\\") else name
        seen.add(instance)
        parameters = ""
        if instance in cells:
            pairs = model_paths.get(master, set())
            delays = {pair: values for pair, values in cells[instance].items() if pair in pairs}
            counts["unused"] += len(cells[instance]) - len(delays)
            if delays:
                counts["cells"] += 1
                parameters = " #(" + ", ".join(f".rise_{source}_{target}({rise:.4f}), .fall_{source}_{target}({fall:.4f})"
                                              for (source, target), (rise, fall) in sorted(delays.items())) + ")"
        for pin, bit, (rise, fall) in pending.get(instance, []):
            spans = [(start, end) for name_, start, end in connections(body) if name_ == pin]
            if not spans:
                fail(f"SDF wire into {instance}/{pin} has no connection in {shown(netlist)}")
            start, end = spans[0]
            expression = body[start:end].strip()
            if bit is not None:
                concatenation = re.fullmatch(r"\{(.*)\}", expression, re.S)
                if not concatenation:
                    fail(f"SDF wire into {instance}/{pin}[{bit}]: {expression[:40]} is no concatenation")
                elements = re.split(r",(?![^{]*\})", concatenation.group(1))
                position = len(elements) - 1 - bit
                if re.match(r"\d+'", elements[position].strip()):
                    continue
                wire = f"sdf_wire_{counts['wires']}"
                declarations.setdefault(module[0], []).append((wire, elements[position].strip(), rise, fall))
                elements[position] = f" {wire} "
                replacement = "{" + ",".join(elements) + "}"
            else:
                if re.match(r"\d+'", expression) or not expression:
                    continue
                wire = f"sdf_wire_{counts['wires']}"
                declarations.setdefault(module[0], []).append((wire, expression, rise, fall))
                replacement = wire
            body = body[:start] + replacement + body[end:]
            counts["wires"] += 1
        return f"{indent}{master}{parameters}{gap}{name}{space}({body});"

    text = STATEMENT.sub(rewrite, text)
    missing = (set(cells) | set(pending)) - seen - {""}
    if missing:
        fail(f"{len(missing)} instances of {shown(sdf)} are not in {shown(netlist)}, e.g. {sorted(missing)[0]}")
    for name, wires_of_module in declarations.items():
        header = re.search(r"^\s*module\s+" + re.escape(name) + r"\b.*?;\n", text, re.S | re.M)
        lines = "".join(f" wire {wire};\n" for wire, _, _, _ in wires_of_module)
        assigns = "".join(f" assign #({rise:.4f}, {fall:.4f}) {wire} = {expression} ;\n"
                          for wire, expression, rise, fall in wires_of_module)
        text = text[:header.end()] + lines + text[header.end():]
        end = text.index("endmodule", header.end())
        text = text[:end] + assigns + text[end:]
    copy = work / f"{netlist.parent.name}_{netlist.stem}_{corner}.v"
    replace_file(copy, text)
    return copy, counts


def model_paths_of(models):
    """Input and output pairs of every cell model's paths"""
    result = {}
    for path in models:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), re.S | re.M):
            result[name] = set(re.findall(r"^\t\t\((\w+) => (\w+)\)", body, re.M))
    return result


# Netlist of a database, written once per database
def netlist_of(source, work):
    if source.suffix == ".v":
        return separate_names(source, work)
    netlist = work / f"{source.parent.name}_{source.stem}.v"
    if not netlist.exists() or netlist.stat().st_mtime < source.stat().st_mtime:
        script = work / f"{netlist.stem}.tcl"
        script.write_text(f"read_db {source}\nwrite_verilog {netlist}\n")
        if run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
               work / f"{netlist.stem}.log") != 0:
            fail(f"openroad could not write the netlist of {source}")
    return separate_names(netlist, work)


# Icarus refuses a net that has an instance's name in the same module, which
# the top's own clock tree gives its buffers and their output nets. Such nets
# get a suffix in a copy of the netlist.
def separate_names(netlist, work):
    text = netlist.read_text()
    instance_names = {name for master, name in INSTANCE.findall(text)
                      if master not in ("module", "input", "output", "wire", "inout")}
    wire_names = set(re.findall(r"^\s*wire\s+([A-Za-z_][\w$]*)\s*;", text, re.M))
    clashes = instance_names & wire_names
    if not clashes:
        return netlist

    def rename(match):
        name = match.group(2)
        return f"{match.group(1)}{name}_net{match.group(3)}" if name in clashes else match.group(0)

    text = re.sub(r"^(\s*wire\s+)([A-Za-z_][\w$]*)(\s*;)", rename, text, flags=re.M)
    text = re.sub(r"(\(\s*)([A-Za-z_][\w$]*)(\s*\))", rename, text)
    text = re.sub(r"(=\s*)([A-Za-z_][\w$]*)(\s*;)", rename, text)
    copy = work / f"{netlist.parent.name}_{netlist.stem}_sim.v"
    copy.write_text(text)
    print(f"{len(clashes)} nets renamed where they shared an instance's name")
    return copy


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


def instances(netlist):
    """Master of every instance, per module of the netlist"""
    result = {}
    text = netlist.read_text()
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    for index, (start, module) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        result[module] = {name.lstrip("\\"): master for master, name in INSTANCE.findall(body)
                          if master not in ("module", "input", "output", "wire", "inout")}
    return result


def stub_missing(netlists, defined_files, work):
    """Empty modules for physical-only cells (taps, fill) that have no model"""
    defined = set()
    for path in defined_files:
        defined.update(name.lstrip("\\") for name in MODULE.findall(path.read_text()))
    defined.update(netlists)
    stubs = []
    for module_instances in netlists.values():
        for master in set(module_instances.values()) - defined:
            if not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                fail(f"cell {master} has no simulation model")
            stubs.append(f"module {master};\nendmodule\n")
            defined.add(master)
    path = work / "physical_cells.v"
    path.write_text("".join(stubs))
    return path


def read_chain_list(path):
    """Chain members from the scan position lists: "chain position element [lockup or link um]", a partition
    segment written as "group_bank INSTANCE chain N" and given as a (instance, chain) pair"""
    chains = {}
    lockups = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t") if "\t" in line else line.split()
        if len(fields) < 3 or not fields[0].strip().isdigit() or not fields[1].strip().isdigit():
            continue
        chain, position, element = int(fields[0]), int(fields[1]), fields[2].strip()
        segment = re.fullmatch(r"group_bank\s+(\S+)\s+chain\s+(\d+)", element)
        chains.setdefault(chain, []).append((position, (segment.group(1), int(segment.group(2))) if segment else element))
        # The partition's list gives each link's length in um there instead of a lockup
        extra = fields[3].strip() if len(fields) > 3 else ""
        if extra not in ("", "-") and not re.fullmatch(r"[0-9.]+", extra):
            lockups.setdefault(chain, []).append(extra)
    ordered = {chain: [element for _, element in sorted(members)] for chain, members in sorted(chains.items())}
    return ordered, lockups


# Icarus splits an SDF port path at an escaped dot, so the simulated netlists and their SDF take
# an underscore for every dot inside an escaped name (gen_lane[5].u_lane becomes gen_lane[5]_u_lane).
def dotless(name):
    return name.replace(".", "_")


def dotless_copy(netlist, work):
    copy = work / f"{netlist.parent.name}_{netlist.stem}_dotless.v"
    if not copy.exists() or copy.stat().st_mtime < netlist.stat().st_mtime:
        text = re.sub(r"\\\S+", lambda match: dotless(match.group(0)), netlist.read_text())
        replace_file(copy, text)
    return copy


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def marker(chain):
    """Marker of a chain: 1110, the chain number and its complement, six bits each"""
    return [1, 1, 1, 0] + [int(bit) for bit in f"{chain:06b}"] + [int(bit) for bit in f"{~chain & 63:06b}"]


def marker_delay(observed, bits, start, length, end):
    """Shift cycles after which the marker entered at cycle start leaves scan_out, and its polarity"""
    for delay in sorted(range(length - LENGTH_WINDOW, length + LENGTH_WINDOW + 1), key=lambda value: abs(value - length)):
        first = start + delay - 1
        if first < 0 or first + len(bits) > end:
            continue
        seen = "".join(observed[first + index] for index in range(len(bits)))
        for inverted in (delay % 2 == 1, delay % 2 == 0):
            expected = "".join(str(bit ^ int(inverted)) for bit in bits)
            if seen == expected:
                return delay, inverted == (delay % 2 == 1)
    return None, None


def simulate(work, modules, models, netlists, top, annotated, log):
    stubs = stub_missing(modules, models, work)
    simulation = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "scan_shift_tb", "-I", str(work),
               "-o", str(simulation)] + (["-gspecify"] if annotated else []) + \
              (["-DLEVEL_TOP"] if top else []) + \
              [str(ROOT / "tb/scan/scan_shift_tb.sv")] + [str(path) for path in models + [stubs] + netlists]
    if run(command, work / "compile.log") != 0:
        print((work / "compile.log").read_text()[-3000:])
        fail(f"compile error (log {shown(work / 'compile.log')})")
    compiled = time.time()
    run(["vvp", "-n", str(simulation)], log)
    finished = time.time()
    return compiled, finished


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["group_bank", "gconv_engine"])
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--partition-netlist", help="group_bank netlist or database linked into the top")
    parser.add_argument("--chains", help="chain list of the level")
    parser.add_argument("--partition-chains", help="group_bank chain list, which gives the partition segments of the top chains")
    parser.add_argument("--sdf", help="SDF of the level, from scripts/scan_sdf.tcl")
    parser.add_argument("--partition-sdf", help="SDF of group_bank, written into the partition netlist that the top links")
    parser.add_argument("--corner", choices=["ss", "ff"], help="corner of the SDF: ss takes each triplet's maximum, ff its minimum")
    parser.add_argument("--build", default=os.environ.get("SCAN_SIM_BUILD", "build/own_sim"),
                        help="work area (default build/own_sim)")
    parser.add_argument("--tag", default="", help="name of the work folder under BUILD/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=int,
                        help=f"shift cycles on each side of the capture (default the longest chain and {MARKER_BITS} marker bits)")
    parser.add_argument("--prepare-only", action="store_true", help="write the netlist and stop")
    parser.add_argument("--analyze-only", action="store_true", help="compare the log of the last run again")
    args = parser.parse_args()

    started = time.time()
    build = ROOT / args.build
    top = args.level == "gconv_engine"
    annotated = bool(args.sdf)
    if annotated != bool(args.corner):
        fail("--sdf and --corner go together")
    if annotated and top and not args.partition_sdf:
        fail("the top's SDF needs --partition-sdf as well, or the partitions would run without delays")
    tag = args.tag or (args.corner or "")
    work = build / "scan" / (args.level + (f"_{tag}" if tag else ""))
    work.mkdir(parents=True, exist_ok=True)

    # Netlists: the final one, else the stitched database
    def pick(level, given):
        if given:
            path = ROOT / given
        else:
            candidates = [ROOT / f"build/{level}/final.v", ROOT / f"build/{level}/7_stitch.odb"]
            path = next((candidate for candidate in candidates if candidate.exists()), candidates[0])
        if not path.exists():
            fail(f"{shown(path)} does not exist, so the check cannot run")
        return path

    sources = [pick(args.level, args.netlist)]
    if top:
        sources.append(pick("group_bank", args.partition_netlist))
    netlists = [netlist_of(source, work) for source in sources]
    for source, netlist in zip(sources, netlists):
        print(f"netlist: {shown(netlist)}" + (f" (from {shown(source)})" if source != netlist else ""))
    if args.prepare_only:
        return

    # Chains
    chain_file = ROOT / (args.chains or f"build/{args.level}/reports/scan_chains.txt")
    if not chain_file.exists():
        fail(f"{shown(chain_file)} does not exist, so the check cannot run")
    chains, lockups = read_chain_list(chain_file)
    modules = {}
    for netlist in netlists:
        modules.update(instances(netlist))
    top_instances = modules[args.level]
    partitions = {name: master for name, master in top_instances.items() if master == "group_bank"} if top else {}
    columns = {}
    if top:
        partition_file = ROOT / (args.partition_chains or "build/group_bank/reports/scan_chains.txt")
        if not partition_file.exists():
            fail(f"{shown(partition_file)} does not exist, so the check cannot run")
        partition_chains, _ = read_chain_list(partition_file)
        for chain, members in chains.items():
            expanded = []
            for element in members:
                if isinstance(element, tuple):
                    owner, index = element
                    if owner not in partitions:
                        fail(f"chain {chain}: no partition instance {owner}")
                    expanded += [f"{owner}/{name}" for name in partition_chains[index]]
                    columns.setdefault(chain, int(re.sub(r"\D", "", owner)) // 2)
                else:
                    expanded.append(element)
            chains[chain] = expanded
    for chain, names in lockups.items():
        for name in names:
            master = top_instances.get(name)
            if master is None or not re.match(r"(DLL|DHL)", master):
                fail(f"chain {chain}: lockup {name} is {master or 'not in the netlist'}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"chain numbers in {shown(chain_file)} are not 0 to {len(chains) - 1}")

    # Stages: every flop is one stage and inverts (QN only); lockup latches are not stages
    stages = {}
    for chain, members in chains.items():
        stages[chain] = []
        for name in members:
            module, leaf = args.level, name
            head = name.split("/")[0]
            if head in partitions:
                module, leaf = partitions[head], name[len(head) + 1:]
            master = modules.get(module, {}).get(leaf)
            if master is None:
                fail(f"chain {chain}: {name} is not an instance of the netlist")
            if re.match(r"(SDF|DFF)", master):
                path = f"dut.{escaped(head)}.{escaped(dotless(leaf))}" if module != args.level else f"dut.{escaped(dotless(leaf))}"
                stages[chain].append((name, path))
            elif not re.match(r"(DLL|DHL)", master):
                fail(f"chain {chain}: {name} is a {master}, neither a scan flop nor a lockup latch")
    count = len(chains)
    lengths = [len(stages[chain]) for chain in range(count)]

    # Segments by clock: each partition's stages, then the level's own
    segments = {}
    for chain in range(count):
        owners = [name.split("/")[0] if name.split("/")[0] in partitions else args.level for name, _ in stages[chain]]
        segments[chain] = []
        for position, owner in enumerate(owners):
            if segments[chain] and segments[chain][-1][0] == owner:
                segments[chain][-1][2] = position + 1
            else:
                segments[chain].append([owner, position, position + 1])
    longest = max(lengths)

    # Plan: a marker and random bits shifted through the longest chain, one capture, and the same
    # again, so that each marker leaves scan_out after exactly its chain's length
    shift = args.shift or longest + MARKER_BITS
    cycles = 2 * shift + 1
    capture = shift
    snap_cycles = set(range(capture - SNAPSHOTS, capture + 1)) | set(range(cycles - SNAPSHOTS, cycles))
    generator = random.Random(args.seed)
    stream = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    for chain in range(count):
        for index, bit in enumerate(marker(chain)):
            for start in (0, capture + 1):
                if start + index < cycles:
                    stream[start + index][chain] = bit
    plan = work / "plan.mem"
    with open(plan, "w") as handle:
        for cycle in range(cycles):
            bits = "".join(str(stream[cycle][chain]) for chain in reversed(range(count)))
            handle.write(f"{int(cycle in snap_cycles)}{int(cycle == capture)}{bits}\n")

    # Bench includes
    masks = ["".join("1" if columns.get(chain, 0) == column else "0" for chain in reversed(range(count)))
             for column in range(4)]
    (work / "scan_params.svh").write_text(
        f"localparam int CHAINS = {count};\nlocalparam int CYCLES = {cycles};\n"
        f"localparam string STIMULUS = \"{plan}\";\n"
        + "".join(f"localparam logic [CHAINS-1:0] COLUMN{column} = {count}'b{mask};\n"
                  for column, mask in enumerate(masks)))
    with open(work / "scan_probes.svh", "w") as handle:
        handle.write("task automatic snapshot(input int cycle);\n")
        for chain in range(count):
            probes = ",\n      ".join(f"{path}.QN" for _, path in stages[chain])
            handle.write(f"  $display(\"S %0d {chain} %b\", cycle, {{\n      {probes}}});\n")
        handle.write("endtask\n")
        if top:
            gates = [f"u_scan_clock_divider/gen_phase[{phase}].u_phase_gate/u_icg" for phase in range(4)]
            for gate in gates:
                if gate not in top_instances:
                    fail(f"the divider's clock gate {gate} is not in the netlist")
            clocks = ", ".join(f"dut.{escaped(dotless(gate))}.GCLK" for gate in reversed(gates))
            handle.write(f"wire [3:0] phase_clock = {{{clocks}}};\n")
    # Timing: zero delay, or the SDF's delays written into copies of the netlists
    models = write_cell_models(build, annotated)
    simulated = netlists
    timing = "zero delay, no SDF given (flops and latches 20 ps to Q)"
    if annotated:
        paths = model_paths_of(models)
        sdfs = [ROOT / args.sdf] + ([ROOT / args.partition_sdf] if top else [])
        written = []
        simulated = []
        for netlist, sdf in zip(netlists, sdfs):
            if not sdf.exists():
                fail(f"{shown(sdf)} does not exist, so the check cannot run")
            copy, counts = annotate_netlist(netlist, sdf, args.corner, paths, work)
            simulated.append(copy)
            written.append(f"{shown(sdf)} ({counts['cells']} cells, {counts['wires']} wires"
                           + (f", {counts['unused']} arcs without a model path" if counts["unused"] else "") + ")")
        pick_text = "maximum" if args.corner == "ss" else "minimum"
        timing = (f"SDF at {args.corner.upper()}, each triplet's {pick_text}, written into the netlist copies from "
                  + " and ".join(written) + "; Icarus performs no timing checks")
    print(f"timing: {timing}")

    # Compile and run
    log = work / "sim.log"
    compiled = finished = time.time()
    if not args.analyze_only:
        compiled, finished = simulate(work, modules, models, [dotless_copy(netlist, work) for netlist in simulated],
                                      top, annotated, log)

    outputs = {}
    phase0_moves = {}
    snapshots = {}
    phases = {}
    enable_events = []
    first_edge = None
    for line in log.read_text().splitlines():
        fields = line.split()
        event = re.fullmatch(r"E (\S+) scan_shift_tb\.dut\.(.*) (\S)", line)
        if event:
            enable_events.append((float(event.group(1)), re.sub(r"[\\\s]", "", event.group(2)), event.group(3)))
            continue
        if len(fields) == 3 and fields[0] == "SCAN" and fields[1] == "START":
            first_edge = float(fields[2])
        if len(fields) == 4 and fields[0] == "O":
            outputs[int(fields[1])] = fields[2][::-1]
            phase0_moves[int(fields[1])] = fields[3] == "1"
        elif len(fields) == 4 and fields[0] == "S":
            snapshots[(int(fields[1]), int(fields[2]))] = fields[3]
        elif len(fields) == 10 and fields[0] == "P":
            phases[int(fields[1])] = [(int(fields[2 + 2 * phase]), float(fields[3 + 2 * phase])) for phase in range(4)]
        elif line.startswith("SYNC"):
            print(line)
    if len(outputs) != cycles:
        print(log.read_text()[-3000:])
        fail(f"the simulation stopped after {len(outputs)} of {cycles} cycles (log {shown(log)})")

    # Ideal chain: each shift inverts every bit and moves it one stage; capture loads what the flops show
    print(f"scan shift {args.level}: {count} chains, {cycles} cycles (shift {shift}, capture, shift {shift})")
    failed = False
    if top:
        missed = [cycle for cycle in range(cycles) if not phase0_moves[cycle]]
        if missed:
            failed = True
            print(f"scan_phase0 did not toggle in {len(missed)} cycles, first at cycle {missed[0]}")

        # Divider phases: one pulse per gate and cycle, gate N at N x 2.5 ns in shift, all at 0 in capture
        wrong_phases = []
        delays = []
        for cycle in range(cycles):
            for phase, (pulses, offset) in enumerate(phases.get(cycle, [(0, 0.0)] * 4)):
                expected = 0.0 if cycle == capture else phase * PHASE_STEP
                delay = offset - expected
                if pulses != 1 or not 0 <= delay < TEST_CLK_HIGH:
                    wrong_phases.append((cycle, phase, pulses, offset))
                else:
                    delays.append(delay)
        if wrong_phases:
            failed = True
            cycle, phase, pulses, offset = wrong_phases[0]
            print(f"divider phases wrong in {len(wrong_phases)} gate cycles, first scan_ph{phase} at cycle {cycle}: "
                  f"{pulses} pulses, last at {offset:.3f} ns")
        else:
            print(f"divider phases: one pulse per gate and cycle, scan_phN at N x {PHASE_STEP} ns in shift and all at "
                  f"0 ns in capture, gate delay {1000 * min(delays):.0f} to {1000 * max(delays):.0f} ps after the test_clk edge")

    # Scan enable at the flops' own clock edges
    positions = {}
    for chain in range(count):
        for position, (name, _) in enumerate(stages[chain]):
            head = name.split("/")[0]
            key = f"{head}.{dotless(name[len(head) + 1:])}" if head in partitions else dotless(name)
            positions[key] = (chain, position)
    enable_wrong = {}
    off_chain = set()
    for moment, name, value in enable_events:
        cycle = int((moment - first_edge + 0.25) // PERIOD)
        if name in positions:
            chain, position = positions[name]
            enable_wrong.setdefault(chain, []).append((cycle, position, value))
        else:
            off_chain.add(name)
    if off_chain:
        failed = True
        print(f"scan enable wrong at {len(off_chain)} scan flops that are on no chain, e.g. {sorted(off_chain)[0]}")

    rows = []
    for chain in range(count):
        length = lengths[chain]
        names = [name for name, _ in stages[chain]]
        state = ["x"] * length
        compared = wrong = 0
        first_wrong = None
        snapshot_wrong = {}
        snapshot_bits = 0
        capture_faults = []
        capture_notes = []
        changed = 0
        for cycle in range(cycles):
            incoming = "1" if stream[cycle][chain] == 0 else "0"
            shifted = [incoming] + [{"0": "1", "1": "0"}.get(bit, "x") for bit in state[:-1]]
            if cycle == capture:
                # A segment whose flops all show the shifted bits did not capture. One whose flops
                # all kept their bits is only noted: a share of idle enable flops does that.
                captured = snapshots[(cycle, chain)]
                changed = sum(1 for before, after in zip(state, captured) if before in "01" and after in "01" and before != after)
                for segment, start, end in segments[chain]:
                    for label, other in (("kept its bits", state), ("shifted instead of capturing", shifted)):
                        known = [position for position in range(start, end)
                                 if captured[position] in "01" and other[position] in "01"]
                        if known and all(captured[position] == other[position] for position in known):
                            (capture_notes if label == "kept its bits" else capture_faults).append(
                                f"{segment} segment {label} in the capture cycle")
                state = list(captured)
            else:
                state = shifted
            seen = outputs[cycle][chain]
            if state[-1] in "01":
                compared += 1
                if seen != state[-1]:
                    wrong += 1
                    first_wrong = first_wrong if first_wrong is not None else (cycle, state[-1], seen)
            if (cycle, chain) in snapshots and cycle != capture:
                observed = snapshots[(cycle, chain)]
                for position, (expected, bit) in enumerate(zip(state, observed)):
                    if expected in "01":
                        snapshot_bits += 1
                        if bit != expected:
                            snapshot_wrong[position] = snapshot_wrong.get(position, 0) + 1

        # Marker lengths: load before the capture, unload after it
        observed = "".join(outputs[cycle][chain] for cycle in range(cycles))
        lengths_seen = []
        for start, end in ((0, capture), (capture + 1, cycles)):
            delay, polarity = marker_delay(observed, marker(chain), start, length, end)
            lengths_seen.append("none" if delay is None else f"{delay}" + ("" if polarity else " inverted"))
        markers_right = all(seen == str(length) for seen in lengths_seen)
        parts = ", ".join(f"{segment} {end - start}" for segment, start, end in segments[chain])
        enable_faults = enable_wrong.get(chain, [])
        passed = wrong == 0 and not snapshot_wrong and not capture_faults and markers_right and not enable_faults
        rows.append((chain, length, lengths_seen, compared, snapshot_bits, changed, passed))
        if passed:
            print(f"chain {chain}: {length} flops ({parts}), marker after {lengths_seen[0]} and {lengths_seen[1]} shifts, PASS "
                  f"({compared} scan_out bits and {snapshot_bits} flop states compared, capture changed {changed} flops)")
            for note in capture_notes:
                print(f"  note: {note}, with SE 0 at each of its flops")
            continue
        failed = True
        print(f"chain {chain}: {length} flops, marker after {lengths_seen[0]} and {lengths_seen[1]} shifts, FAIL")
        if not markers_right:
            print(f"  marker length {' and '.join(lengths_seen)} against {length} flops")
        if wrong:
            cycle, expected, seen = first_wrong
            part = "before" if cycle < capture else "after"
            print(f"  scan_out wrong in {wrong} of {compared} cycles, first at cycle {cycle} ({part} capture): "
                  f"expected {expected}, saw {seen}")
        if snapshot_wrong:
            position = min(snapshot_wrong)
            previous = f"position {position - 1} ({names[position - 1]})" if position else f"scan_in[{chain}]"
            print(f"  flop states wrong at {len(snapshot_wrong)} of {length} positions; positions before "
                  f"{position} are right")
            print(f"  break between {previous} and position {position} ({names[position]})")
        elif wrong:
            print("  every flop holds its expected bit, so the fault lies between the last flop and scan_out")
        for fault in capture_faults + capture_notes:
            print(f"  {fault}")
        if enable_faults:
            cycles_hit = sorted({cycle for cycle, _, _ in enable_faults})
            in_capture = sorted({position for cycle, position, _ in enable_faults if cycle == capture})
            after = sorted({position for cycle, position, _ in enable_faults if cycle != capture})
            cycle, position, value = min(enable_faults)
            print(f"  SE wrong at {len(enable_faults)} clock edges in cycles {', '.join(map(str, cycles_hit[:4]))}"
                  f"{' ...' if len(cycles_hit) > 4 else ''}: {len(in_capture)} flops in the capture cycle, "
                  f"{len(after)} in shift cycles; first {names[position]} (position {position}) saw SE {value} in cycle {cycle}")

    print(f"longest chain {longest} shift cycles for a full load (target under {TARGET_CYCLES:,}); "
          f"lengths {min(lengths)} to {longest}")
    passed_chains = sum(1 for row in rows if row[-1])
    timing_text = f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s"
    if args.analyze_only:
        timing_text = "log of the last run"
    corner = args.corner.upper() if annotated else "zero delay"
    if failed or longest >= TARGET_CYCLES:
        print(f"scan shift {args.level} ({corner}): FAIL, {passed_chains} of {count} chains pass "
              f"({timing_text}, log {shown(log)})")
        sys.exit(1)
    print(f"scan shift {args.level} ({corner}): PASS, {count} of {count} chains "
          f"({timing_text}, log {shown(log)})")


if __name__ == "__main__":
    main()
