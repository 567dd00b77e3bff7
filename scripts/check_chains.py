"""Scan chain balance and length of a level, traced on its stitched database.

Run as: openroad -python -exit scripts/check_chains.py LEVEL [DATABASE.odb] [PARTITION.odb]
"""

import os
import re
import sys

import odb

BALANCE_PCT = 2.0
MAX_CYCLES = 1500
PARTITION = "group_bank"
STAGES = ("final", "9_route", "9_groute", "8_cts", "7_stitch", "6_place")


class ChainError(Exception):
    pass


def latest_database(level):
    for stage in STAGES:
        path = f"build/{level}/{stage}.odb"
        if os.path.exists(path):
            return path
    return None


def read_block(path):
    if not path or not os.path.exists(path):
        raise ChainError(f"no database ({path})")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.getName().startswith("SDF")


def is_latch(master):
    return re.match(r"D[HL]Lx", master.getName()) is not None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == "INPUT"]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def control_nets(block):
    """Nets that carry test_mode or scan_en, through buffers and inverters."""
    nets = set()
    pending = [block.findBTerm(name).getNet() for name in ("test_mode", "scan_en")
               if block.findBTerm(name) and block.findBTerm(name).getNet()]
    while pending:
        net = pending.pop()
        if net.getId() in nets:
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getIoType() != "INPUT" or len(signal_inputs(inst)) != 1:
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    pending.append(output.getNet())
    return nets


def trace(block, port, controls, segments=None):
    """Follow one chain from its scan_out port back to a scan_in port.

    Returns (scan_in name, scan flops, lockup latches). A partition on the way
    adds its own segment's length from segments[(partition master, scan_out pin)].
    """
    net = block.findBTerm(port).getNet()
    flops = 0
    latches = 0
    seen = set()
    while True:
        if net is None:
            raise ChainError(f"{port}: chain ends on an unconnected pin after {flops} flops")
        if net.getId() in seen:
            raise ChainError(f"{port}: loop at net {net.getName()}")
        seen.add(net.getId())
        source = driver(net)
        if source is None:
            raise ChainError(f"{port}: net {net.getName()} has no driver after {flops} flops")
        if isinstance(source, odb.dbBTerm):
            if re.fullmatch(r"scan_in\[\d+\]", source.getName()):
                return source.getName(), flops, latches
            raise ChainError(f"{port}: chain starts at port {source.getName()}")

        inst = source.getInst()
        master = inst.getMaster()
        if master.isBlock():
            pin = source.getMTerm().getName()
            key = (master.getName(), pin)
            if segments is None or key not in segments:
                raise ChainError(f"{port}: no segment for {inst.getName()}/{pin}")
            start, length = segments[key]
            flops += length
            net = inst.findITerm(start).getNet()
        elif is_scan_flop(master):
            flops += 1
            net = inst.findITerm("SI").getNet()
        elif is_latch(master):
            latches += 1
            net = inst.findITerm("D").getNet()
        elif master.getType().startswith("CORE_TIE"):
            raise ChainError(f"{port}: chain tied off at {inst.getName()} after {flops} flops")
        elif master.isSequential() or re.match(r"(DFF|ASYNC_DFF)", master.getName()):
            raise ChainError(f"{port}: non-scan register {inst.getName()} on the chain")
        else:
            inputs = [iterm for iterm in signal_inputs(inst)
                      if iterm.getNet() is not None and iterm.getNet().getId() not in controls]
            if len(inputs) != 1:
                raise ChainError(f"{port}: cannot follow the chain through {inst.getName()} ({master.getName()})")
            net = inputs[0].getNet()


def scan_out_ports(block):
    ports = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
    return sorted(ports, key=lambda name: int(re.search(r"\d+", name).group()))


def trace_level(block, segments=None):
    controls = control_nets(block)
    chains = {}
    for port in scan_out_ports(block):
        chains[port] = trace(block, port, controls, segments)
    return chains


def count_scan_flops(block):
    return sum(1 for inst in block.getInsts() if is_scan_flop(inst.getMaster()))


def main():
    level = sys.argv[1]
    database = sys.argv[2] if len(sys.argv) > 2 else latest_database(level)
    try:
        block = read_block(database)

        # Partition segments, traced on the partition's own database
        segments = None
        partition_flops = 0
        partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
        if partitions:
            partition_database = sys.argv[3] if len(sys.argv) > 3 else latest_database(PARTITION)
            partition_block = read_block(partition_database)
            segments = {}
            for port, (start, flops, _) in trace_level(partition_block).items():
                segments[(PARTITION, port)] = (start, flops)
                partition_flops += flops
            print(f"partition segments from {partition_database}: "
                  + ", ".join(f"{port} {flops}" for (_, port), (_, flops) in segments.items()))

        chains = trace_level(block, segments)
    except ChainError as error:
        print(f"FAIL {level} scan chains: {error} ({database})")
        sys.exit(1)
    if not chains:
        print(f"FAIL {level} scan chains: no scan_out port in {database}")
        sys.exit(1)

    for port, (start, flops, latches) in chains.items():
        print(f"  {start} -> {port}: {flops} flops, {latches} lockup latches")

    # Every scan flop of the level, and each partition copy's, on some chain
    failures = []
    lengths = [flops for _, flops, _ in chains.values()]
    expected = count_scan_flops(block) + len(partitions) * partition_flops
    if sum(lengths) != expected:
        failures.append(f"{expected - sum(lengths)} scan flops off the chains")
    starts = [start for start, _, _ in chains.values()]
    if len(set(starts)) != len(starts):
        failures.append("two chains share a scan input")

    longest = max(lengths)
    shortest = min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    if spread > BALANCE_PCT:
        failures.append(f"balance {spread:.2f}% over {BALANCE_PCT}%")
    if longest >= MAX_CYCLES:
        failures.append(f"longest chain {longest} cycles, not under {MAX_CYCLES}")

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {level} scan chains: {len(chains)} chains of {shortest} to {longest} flops, "
          f"balance {spread:.2f}% (limit {BALANCE_PCT}%), longest shift {longest} cycles (limit under {MAX_CYCLES})"
          + (f"; {'; '.join(failures)}" if failures else "") + f", {database}")
    sys.exit(1 if failures else 0)


main()
