# Scan path for the reset synchronizers
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()

# The pin clears each reset synchronizer's second stage, which is therefore a DFFASRHQNx1 with no scan
# twin for the swap step. Give each one an AO22 scan multiplexer on its D pin instead, and put it at the
# head of the first chain of its clock, after that chain has been stitched.
CLEARED_FLOP = re.compile(r"DFFASRHQNx\d_ASAP7_75t_(\w+)")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+")

chain_ports = {}
for entry in os.environ["SCAN_CHAINS"].split():
    clock, indices = entry.split(":")
    chain_ports[clock] = [int(index) for index in indices.split(",")]


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        sys.exit(f"reset_scan: {inst.getName()} has no pin {name}")
    return iterm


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
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"reset_scan: no connected port {name}")
    return bterm.getNet()


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"reset_scan: the kit has no cell {name}")
    return found


def place_at(inst, anchor):
    x, y = anchor.getLocation()
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Find the cleared flops by clock
flops = {}
flavour = None
for inst in block.getInsts():
    match = CLEARED_FLOP.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    flavour = match.group(1)
    clock = clock_source(inst)
    if clock not in chain_ports:
        sys.exit(f"reset_scan: {inst.getName()} is clocked from {clock}, which has no chain")
    flops.setdefault(clock, []).append(inst)
if not flops:
    sys.exit("reset_scan: no flop cleared by a reset pin, so there is nothing to put on a chain")
print(f"found {sum(len(members) for members in flops.values())} cleared flops")

# Invert the scan enable once for every multiplexer
enable = port_net("scan_enable")
first_flop = min((inst for members in flops.values() for inst in members), key=lambda inst: inst.getName())
inverter = odb.dbInst_create(block, master(f"INVx1_ASAP7_75t_{flavour}"), "reset_scan_enable_inverter")
enable_n = odb.dbNet_create(block, "reset_scan_enable_n")
pin(inverter, "A").connect(enable)
pin(inverter, "Y").connect(enable_n)
place_at(inverter, first_flop)

mux_master = master(f"AO22x1_ASAP7_75t_{flavour}")
for clock in sorted(flops):
    index = chain_ports[clock][0]
    head = port_net(f"scan_in[{index}]")

    # Find the chain's first scan flop, which the stitch step hung on the scan input
    firsts = [iterm for iterm in head.getITerms()
              if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.fullmatch(iterm.getInst().getMaster().getName())]
    if len(firsts) != 1:
        sys.exit(f"reset_scan: scan_in[{index}] feeds {len(firsts)} scan flops, expected the one that starts chain {index}")

    # Multiplex each cleared flop's D pin between its data and the chain
    previous = head
    for flop in sorted(flops[clock], key=lambda inst: inst.getName()):
        data = pin(flop, "D").getNet()
        output = pin(flop, "QN").getNet()
        if data is None or output is None:
            sys.exit(f"reset_scan: {flop.getName()} has an open D or QN pin")
        mux = odb.dbInst_create(block, mux_master, f"{flop.getName()}_scan_mux")
        muxed = odb.dbNet_create(block, f"{flop.getName()}_scan_data")
        pin(flop, "D").disconnect()
        pin(flop, "D").connect(muxed)
        pin(mux, "A1").connect(data)
        pin(mux, "A2").connect(enable_n)
        pin(mux, "B1").connect(previous)
        pin(mux, "B2").connect(enable)
        pin(mux, "Y").connect(muxed)
        place_at(mux, flop)
        previous = output

    # Continue the chain from the last cleared flop
    firsts[0].disconnect()
    firsts[0].connect(previous)
    print(f"chain {index}: {len(flops[clock])} cleared flops put ahead of the chain on {clock}")

design.writeDb(target)
