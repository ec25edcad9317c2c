# Scan flop swap and chain stitching
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

step, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()

# Synchronizer first stages stay off the chains, because they sample the other clock's signals.
skip_patterns = os.environ.get("SCAN_SKIP", "").split()
chain_ports = {}
for entry in os.environ["SCAN_CHAINS"].split():
    clock, indices = entry.split(":")
    chain_ports[clock] = [int(index) for index in indices.split(",")]

FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+")


def skipped(inst):
    return any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in skip_patterns)


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        sys.exit(f"scan: {inst.getName()} has no pin {name}")
    return iterm


def swap():
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        match = FLOP.fullmatch(inst.getMaster().getName())
        if not match:
            continue
        if skipped(inst):
            kept.append(inst.getName())
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        name = inst.getName()
        nets = {term: pin(inst, term).getNet() for term in ("D", "CLK", "QN")}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, master, name)
        for term, net in nets.items():
            if net is not None:
                pin(scan_flop, term).connect(net)
        swapped += 1
    print(f"swapped {swapped} flops for scan flops, kept {len(kept)} off the chains")
    for name in kept:
        print(f"  off chain: {name}")


def clock_source(inst):
    """Trace a flop's clock back through clock gates and buffers to its port."""
    net = pin(inst, "CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def serpentine(flops, band):
    """Order flops in bands along x, alternating direction, from the east edge westward."""
    def key(inst):
        x, y = inst.getLocation()
        column = -(x // band)
        return (column, y if column % 2 == 0 else -y)
    return sorted(flops, key=key)


def stitch():
    enable = port_net("scan_enable")
    domains = {}
    for inst in block.getInsts():
        if not SCAN_FLOP.fullmatch(inst.getMaster().getName()):
            continue
        source_port = clock_source(inst)
        if source_port not in chain_ports:
            sys.exit(f"scan: {inst.getName()} is clocked from {source_port}, which has no chain")
        domains.setdefault(source_port, []).append(inst)

    band = block.getDbUnitsPerMicron() * 10
    for clock, indices in chain_ports.items():
        flops = domains.get(clock, [])
        if not flops:
            sys.exit(f"scan: no scan flops on {clock}")

        # Split the domain into chains by y, then order each one by location
        flops.sort(key=lambda inst: inst.getLocation()[1])
        share = -(-len(flops) // len(indices))
        for number, index in enumerate(indices):
            chain = serpentine(flops[number * share:(number + 1) * share], band)
            previous = port_net(f"scan_in[{index}]")
            for inst in chain:
                pin(inst, "SE").connect(enable)
                pin(inst, "SI").connect(previous)
                previous = pin(inst, "QN").getNet()
                if previous is None:
                    previous = odb.dbNet_create(block, f"scan_net_{inst.getId()}")
                    pin(inst, "QN").connect(previous)

            # Hand the last flop's output to the scan out port in place of its tie
            out = block.findBTerm(f"scan_out[{index}]")
            tied = out.getNet()
            out.disconnect()
            out.connect(previous)
            if tied is not None:
                loads = [iterm for iterm in tied.getITerms() if not iterm.isOutputSignal()]
                if not loads and not tied.getBTerms():
                    for iterm in list(tied.getITerms()):
                        odb.dbInst_destroy(iterm.getInst())
                    odb.dbNet_destroy(tied)
            print(f"chain {index}: {len(chain)} flops on {clock}")


if step == "swap":
    swap()
elif step == "stitch":
    stitch()
else:
    sys.exit(f"scan: unknown step {step}")

design.writeDb(target)
