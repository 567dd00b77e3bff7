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
PARTITION_CHAINS = 4
SNAPSHOTS = 4
TARGET_CYCLES = 1500


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# Run-time cell models
# Every Vt flavour gets a copy of the RVT models without their timing sections, whose delayed
# inputs become plain copies of the pins. Flops and latches get 20 ps to Q so that zero-delay
# clock trees cannot race.
def write_cell_models(build):
    stdcell = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    text = "".join((stdcell / f"asap7sc7p5t_{name}.v").read_text() for name in STDCELL_FILES)
    text = re.sub(r"// Timing.*?(?=^endmodule)", "", text, flags=re.S | re.M)
    text = re.sub(r"^(\s*wire )(delayed_[A-Z]+(?:, delayed_[A-Z]+)*);",
                  lambda match: match.group(1) + re.sub(r"delayed_([A-Z]+)", r"delayed_\1 = \1", match.group(2)) + ";",
                  text, flags=re.M)
    text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", text, flags=re.M)
    flavors = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text) for flavor in ("R", "L", "SL")]
    path = build / "cells/asap7_cells.v"
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(f"{path.name}.{os.getpid()}")
    partial.write_text("".join(flavors))
    partial.replace(path)
    models = build / "models"
    models.mkdir(exist_ok=True)
    for model in sorted((ROOT / "tb/models").glob("*.v")):
        stripped = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", model.read_text(), flags=re.S | re.M)
        partial = models / f"{model.name}.{os.getpid()}"
        partial.write_text(stripped)
        partial.replace(models / model.name)
    return [path] + sorted(models.glob("*.v"))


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
    """Chain members from the scan position lists: "chain position element [lockup]", a partition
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
        if len(fields) > 3 and fields[3].strip() not in ("", "-"):
            lockups.setdefault(chain, []).append(fields[3].strip())
    ordered = {chain: [element for _, element in sorted(members)] for chain, members in sorted(chains.items())}
    return ordered, lockups


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def simulate(build, work, modules, netlists, top, log):
    models = write_cell_models(build)
    stubs = stub_missing(modules, models, work)
    simulation = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "scan_shift_tb", "-I", str(work),
               "-o", str(simulation)] + (["-DLEVEL_TOP"] if top else []) + \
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
    parser.add_argument("--tag", default="", help="name of the work folder under build/own_sim/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=int, help="shift cycles on each side of the capture (default twice the longest chain)")
    parser.add_argument("--prepare-only", action="store_true", help="write the netlist and stop")
    parser.add_argument("--analyze-only", action="store_true", help="compare the log of the last run again")
    args = parser.parse_args()

    started = time.time()
    build = ROOT / "build/own_sim"
    work = build / "scan" / (args.level + (f"_{args.tag}" if args.tag else ""))
    work.mkdir(parents=True, exist_ok=True)
    top = args.level == "gconv_engine"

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
    if top:
        partition_file = ROOT / (args.partition_chains or "build/group_bank/reports/scan_chains.txt")
        partition_chains, _ = read_chain_list(partition_file)
        for chain, members in chains.items():
            expanded = []
            for element in members:
                if isinstance(element, tuple):
                    owner, index = element
                    if owner not in partitions:
                        fail(f"chain {chain}: no partition instance {owner}")
                    expanded += [f"{owner}/{name}" for name in partition_chains[index]]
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
                path = f"dut.{escaped(head)}.{escaped(leaf)}" if module != args.level else f"dut.{escaped(leaf)}"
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

    # Plan: shift a random stream twice the chain through, capture once, shift twice the chain again
    shift = args.shift or 2 * longest
    cycles = 2 * shift + 1
    capture = shift
    snap_cycles = set(range(capture - SNAPSHOTS, capture + 1)) | set(range(cycles - SNAPSHOTS, cycles))
    generator = random.Random(args.seed)
    stream = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    plan = work / "plan.mem"
    with open(plan, "w") as handle:
        for cycle in range(cycles):
            bits = "".join(str(stream[cycle][chain]) for chain in reversed(range(count)))
            handle.write(f"{int(cycle in snap_cycles)}{int(cycle == capture)}{bits}\n")

    # Bench includes
    (work / "scan_params.svh").write_text(
        f"localparam int CHAINS = {count};\nlocalparam int CYCLES = {cycles};\n"
        f"localparam string STIMULUS = \"{plan}\";\n")
    with open(work / "scan_probes.svh", "w") as handle:
        handle.write("task automatic snapshot(input int cycle);\n")
        for chain in range(count):
            probes = ",\n      ".join(f"{path}.QN" for _, path in stages[chain])
            handle.write(f"  $display(\"S %0d {chain} %b\", cycle, {{\n      {probes}}});\n")
        handle.write("endtask\n")

    # Compile and run
    log = work / "sim.log"
    compiled = finished = time.time()
    if not args.analyze_only:
        compiled, finished = simulate(build, work, modules, netlists, top, log)

    outputs = {}
    phase0_moves = {}
    snapshots = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "O":
            outputs[int(fields[1])] = fields[2][::-1]
            phase0_moves[int(fields[1])] = fields[3] == "1"
        elif len(fields) == 4 and fields[0] == "S":
            snapshots[(int(fields[1]), int(fields[2]))] = fields[3]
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
    for chain in range(count):
        length = lengths[chain]
        names = [name for name, _ in stages[chain]]
        state = ["x"] * length
        compared = wrong = 0
        first_wrong = None
        snapshot_wrong = {}
        snapshot_bits = 0
        capture_faults = []
        changed = 0
        for cycle in range(cycles):
            incoming = "1" if stream[cycle][chain] == 0 else "0"
            shifted = [incoming] + [{"0": "1", "1": "0"}.get(bit, "x") for bit in state[:-1]]
            if cycle == capture:
                # Each segment must have captured: some flops must differ from both holding and shifting
                captured = snapshots[(cycle, chain)]
                changed = sum(1 for before, after in zip(state, captured) if before in "01" and after in "01" and before != after)
                for segment, start, end in segments[chain]:
                    for label, other in (("kept its bits", state), ("shifted instead of capturing", shifted)):
                        known = [position for position in range(start, end)
                                 if captured[position] in "01" and other[position] in "01"]
                        if known and all(captured[position] == other[position] for position in known):
                            capture_faults.append(f"{segment} segment {label} in the capture cycle")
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
        if wrong == 0 and not snapshot_wrong and not capture_faults:
            parts = ", ".join(f"{segment} {end - start}" for segment, start, end in segments[chain])
            print(f"chain {chain}: {length} flops ({parts}), PASS "
                  f"({compared} scan_out bits and {snapshot_bits} flop states compared, capture changed {changed} flops)")
            continue
        failed = True
        print(f"chain {chain}: {length} flops, FAIL")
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
        for fault in capture_faults:
            print(f"  {fault}")

    print(f"longest chain {longest} shift cycles for a full load (target under {TARGET_CYCLES:,}); "
          f"lengths {min(lengths)} to {longest}")
    timing = f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s"
    if args.analyze_only:
        timing = "log of the last run"
    if failed or longest >= TARGET_CYCLES:
        print(f"scan shift {args.level}: FAIL ({timing}, log {shown(log)})")
        sys.exit(1)
    print(f"scan shift {args.level}: PASS ({timing}, log {shown(log)})")


if __name__ == "__main__":
    main()
