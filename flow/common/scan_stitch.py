# ============================================================================
# scan_stitch.py : scan chains stitched by location
# ============================================================================

import os
import re
import sys

sys.path.insert(0, "flow/common")
from flow import Session, fail  # noqa: E402
import odb  # noqa: E402

session = Session()
block = session.block
db = session.tech.getDB()

chain_count = int(session.setting("scan_chains"))
band = session.dbu(float(session.setting("scan_band")))
lockup_master = db.findMaster(session.setting("scan_lockup_cell"))
if lockup_master is None:
    fail("lockup latch cell not found")
sync_first_stage = re.compile(session.setting("scan_sync_first_stage"))
port_buffer = db.findMaster(session.setting("place_port_buffer"))
if port_buffer is None:
    fail("port buffer cell not found")

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------
# A flop's domain is the clock port that its CLK pin traces back to,
# through clock gates and buffers.
def clock_root(net):
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def on_root(inst):
    net = inst.findITerm("CLK").getNet()
    return any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())


flops = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock = inst.findITerm("CLK").getNet()
    root = clock_root(clock) if clock else None
    if root is None:
        fail(f"{inst.getName()}: clock does not reach a port")
    flops.append((inst, root))

domains = sorted({root for _, root in flops})
print(f"scan_stitch: {len(flops)} scan flops in domains {', '.join(domains)}")
primary = session.setting("scan_primary_clock")
if primary not in domains:
    fail(f"no flop on the primary clock {primary}")

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each region is walked as a U: up its west half in serpentine bands and
# down its east half, so that a chain starts and ends near the south edge,
# where the scan ports are.
def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def serpentine(items, upward):
    bands = {}
    for item in items:
        x, y = location(item[0])
        bands.setdefault(y // band, []).append((x, item))
    ordered = []
    for count, key in enumerate(sorted(bands, reverse=not upward)):
        row = sorted(bands[key], key=lambda entry: entry[0], reverse=bool(count % 2))
        ordered.extend(item for _, item in row)
    return ordered


def u_walk(items):
    if not items:
        return []
    xs = sorted(location(item[0])[0] for item in items)
    middle = xs[len(xs) // 2]
    west = [item for item in items if location(item[0])[0] < middle]
    east = [item for item in items if location(item[0])[0] >= middle]
    return serpentine(west, True) + serpentine(east, False)


def strips(items, count):
    items = sorted(items, key=lambda item: location(item[0])[0])
    size = -(-len(items) // count)
    return [items[k * size:(k + 1) * size] for k in range(count)]


die = block.getDieArea()
centre_x = (die.xMin() + die.xMax()) // 2
centre_y = (die.yMin() + die.yMax()) // 2
blocks = session.words("scan_blocks") if session.tcl("info exists scan_blocks") == "1" else []
primary_flops = [item for item in flops if item[1] == primary]
other_flops = [item for item in flops if item[1] != primary]

if blocks:
    # Top: each block's chains take the top flops of its quadrant. The
    # blocks stand NW, NE, SW and SE. Flops of other clocks lead chain 0.
    per_block = chain_count // len(blocks)
    quadrants = {0: [], 1: [], 2: [], 3: []}
    for item in primary_flops:
        x, y = location(item[0])
        quadrants[(0 if y >= centre_y else 2) + (0 if x < centre_x else 1)].append(item)
    chains = []
    for quadrant in range(4):
        chains += [u_walk(group) for group in strips(quadrants[quadrant], per_block)]
else:
    chains = [u_walk(group) for group in strips(primary_flops, chain_count)]
chains[0] = u_walk(other_flops) + chains[0]
if len(chains) != chain_count or any(not chain for chain in chains):
    fail("a chain has no flops")

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
created = 0


def new_net():
    global created
    net = odb.dbNet_create(block, f"scan_net_{created}")
    created += 1
    return net


def output_net(inst):
    iterm = inst.findITerm("QN") or inst.findITerm("Q")
    net = iterm.getNet()
    if net is None:
        net = new_net()
        iterm.connect(net)
    return net


def centre(shape):
    box = shape.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(inst, point):
    x, y = location(inst)
    return abs(x - point[0]) + abs(y - point[1])


def clock_port_net(domain):
    return block.findBTerm(domain).getNet()


lockups = 0


def add_lockup(net, point, domain):
    global lockups
    latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{lockups}")
    lockups += 1
    latch.setLocation(*point)
    latch.setPlacementStatus("PLACED")
    latch.findITerm("CLK").connect(clock_port_net(domain))
    latch.findITerm("D").connect(net)
    output = new_net()
    latch.findITerm("Q").connect(output)
    return latch, output


# What drove the pin before and now drives nothing else, such as a repair
# buffer that placement put on a scan input, is removed with its net.
def connect_input(iterm, net):
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    if old is not None and old.getId() != net.getId():
        remove_unloaded(old)


# Buffers and ties that drove the port before stitching are removed, back
# to the first net that keeps a load. A cell of several inputs stays.
def remove_unloaded(net):
    while net is not None and not net.getBTerms() and not any(i.isInputSignal() for i in net.getITerms()):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        inputs = [[iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()] for inst in drivers]
        if any(len(pins) > 1 for pins in inputs):
            return
        for inst in drivers:
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = next((pins[0] for pins in inputs if pins), None)


block_chains = {}
if blocks:
    block_file = os.environ.get("FLOW_BLOCK_CHAINS", "")
    if not os.path.isfile(block_file):
        fail(f"block chain file {block_file!r} not found")
    for line in open(block_file):
        match = re.match(r"chain (\d+) .* flops (\d+)", line)
        if match:
            block_chains[int(match.group(1))] = int(match.group(2))
    if sorted(block_chains) != list(range(per_block)):
        fail(f"block chain file lists chains {sorted(block_chains)}, expected {per_block}")

# A top chain keeps the wiring of the RTL at the block's scan input, which
# takes the scan_in port. The block's chain runs first, and its scan output
# leads into the top flops, whose last flop drives the scan_out port.
records = []
for k, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{k}]")
    scan_out = block.findBTerm(f"scan_out[{k}]")
    if scan_in is None or scan_out is None:
        fail(f"scan ports of chain {k} not found")

    lines = []
    flop_count = len(chain)
    if blocks:
        instance = block.findInst(blocks[k // per_block])
        block_chain = k % per_block
        if instance.findITerm(f"scan_in[{block_chain}]").getNet() is None:
            fail(f"{instance.getName()}/scan_in[{block_chain}] is not connected")
        source = instance.findITerm(f"scan_out[{block_chain}]")
        start_net = source.getNet()
        if start_net is None:
            start_net = new_net()
            source.connect(start_net)
        start_point = centre(source)
        start_domain = primary
        lines.append(f"  block {instance.getName()} chain {block_chain} flops {block_chains[block_chain]}")
        flop_count += block_chains[block_chain]
    else:
        start_net = scan_in.getNet()
        start_point = centre(scan_in)
        start_domain = None

    # A chain must not end on a synchronizer's first stage. The last flop
    # drives the scan output, so like the first it must be clocked near the
    # mean: the nearest flop on the root clock to the port ends the chain.
    out_point = centre(scan_out)
    trailers = [index for index, (inst, domain) in enumerate(chain)
                if index > 0 and domain == chain[-1][1] and on_root(inst)
                and not sync_first_stage.search(inst.getName())]
    if trailers:
        tail = min(trailers, key=lambda index: distance(chain[index][0], out_point))
    else:
        tail = len(chain) - 1
        while tail > 0 and sync_first_stage.search(chain[tail][0].getName()):
            tail -= 1
    chain.append(chain.pop(tail))

    # The first flop takes the scan input or the block's scan output
    # straight, so it must be clocked near the mean. Behind a clock gate it
    # ends a deeper branch, so the nearest flop on the root clock leads.
    leaders = [index for index, (inst, domain) in enumerate(chain) if domain == chain[0][1] and on_root(inst)]
    if leaders:
        lead = min(leaders, key=lambda index: distance(chain[index][0], start_point))
        chain.insert(0, chain.pop(lead))

    previous_net = start_net
    previous_domain = start_domain
    previous_point = None
    for inst, domain in chain:
        if previous_domain is not None and domain != previous_domain:
            # Behind a block the latch starts beside the first flop
            point = previous_point or location(inst)
            latch, previous_net = add_lockup(previous_net, point, previous_domain)
            lines.append(f"  lockup {latch.getName()}")
        connect_input(inst.findITerm("SI"), previous_net)
        lines.append(f"  flop {inst.getName()}")
        previous_net = output_net(inst)
        previous_domain = domain
        previous_point = location(inst)
    lockup_count = sum(line.startswith("  lockup") for line in lines)

    # The chain leaves through a port buffer of its own, like every other
    # output. What drove the port before is removed.
    buffer = odb.dbInst_create(block, port_buffer, f"scan_out_buffer_{k}")
    box = scan_out.getBBox()
    buffer.setLocation(box.xMin(), box.yMax())
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(previous_net)
    port_net = odb.dbNet_create(block, f"scan_out_net_{k}")
    buffer.findITerm("Y").connect(port_net)
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(port_net)
    remove_unloaded(old)

    records.append(f"chain {k} in scan_in[{k}] out scan_out[{k}] flops {flop_count} lockups {lockup_count}")
    records.extend(lines)
    print(f"scan_stitch: {records[-len(lines) - 1]}")

# Scan inputs of the block that no chain starts from are left unloaded.
for k in range(chain_count):
    bterm = block.findBTerm(f"scan_in[{k}]")
    if bterm.getNet() is None or not bterm.getNet().getITerms():
        fail(f"scan_in[{k}] drives nothing after stitching")

print(f"scan_stitch: {lockups} lockup latches")
session.tcl("global_connect")
session.tcl("detailed_placement")
session.tcl("check_placement")

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
chain_file = os.environ["FLOW_CHAINS"]
with open(chain_file, "w") as out:
    out.write("# Scan chains of the level, written by flow/common/scan_stitch.py\n")
    out.write("\n".join(records) + "\n")

session.write()
