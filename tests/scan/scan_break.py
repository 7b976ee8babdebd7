# ============================================================================
# scan_break.py : netlist copy with one broken scan chain
# ============================================================================
#
# Usage: python3 tests/scan/scan_break.py move|drop NETLIST CHAINS OUTPUT

import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan_break: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 5 or sys.argv[1] not in ("move", "drop"):
    fail("usage: scan_break.py move|drop NETLIST CHAINS OUTPUT")
mode, netlist_path, chains_path, output_path = sys.argv[1:]
for path in (netlist_path, chains_path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
text = Path(netlist_path).read_text()

# ----------------------------------------------------------------------------
# Flops of chains 0 and 1
# ----------------------------------------------------------------------------
chains = {}
current = None
for line in open(chains_path):
    header = re.match(r"^chain (\d+) ", line)
    if header:
        current = chains.setdefault(int(header.group(1)), [])
        continue
    member = re.match(r"^  (flop|lockup|block) (\S+)", line)
    if member and current is not None:
        current.append((member.group(1), re.sub(r"\\(.)", r"\1", member.group(2))))
if 0 not in chains or 1 not in chains:
    fail(f"{chains_path} needs chains 0 and 1")

# Consecutive flop pairs in the middle of chain 0
pairs = [index for index in range(len(chains[0]) - 1)
         if chains[0][index][0] == "flop" and chains[0][index + 1][0] == "flop"]
if not pairs:
    fail("chain 0 has no two flops in a row")
position = pairs[len(pairs) // 2]
victim, follower = chains[0][position][1], chains[0][position + 1][1]


def instance(name):
    escaped = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    pattern = re.compile(r"^(\s*\w+\s+" + re.escape(escaped) + r"\s*\()(.*?)(\);)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        fail(f"instance {name} not found in {netlist_path}")
    return match


def pin(match, name):
    found = re.search(r"\." + name + r"\((.*?)\)\s*[,)]", match.group(2) + ")", re.S)
    if not found:
        fail(f"pin {name} not connected on {match.group(0)[:80]}")
    return found.group(1)


def reconnect(match, name, net):
    pins = re.sub(r"(\." + name + r"\()(.*?)(\)\s*(?:,|$))", lambda found: found.group(1) + net + found.group(3),
                  match.group(2), count=1, flags=re.S)
    return text[:match.start()] + match.group(1) + pins + match.group(3) + text[match.end():]


# ----------------------------------------------------------------------------
# Break
# ----------------------------------------------------------------------------
# The chain file is left as it is, so the simulation must fail on chain 0.
# move feeds a flop of chain 0 from a flop of chain 1, and drop bypasses a
# flop of chain 0.
if mode == "move":
    donors = [name for kind, name in chains[1] if kind == "flop"]
    if not donors:
        fail("chain 1 has no flop of this level")
    donor = donors[len(donors) // 2]
    net = pin(instance(donor), "QN")
    target = instance(victim)
    old = pin(target, "SI")
    text = reconnect(target, "SI", net)
    print(f"scan_break: SI of {victim} (chain 0) moved from {old.strip()} to {net.strip()}, the QN of {donor} (chain 1)")
else:
    net = pin(instance(victim), "SI")
    target = instance(follower)
    old = pin(target, "SI")
    text = reconnect(target, "SI", net)
    print(f"scan_break: {victim} dropped from chain 0, SI of {follower} moved from {old.strip()} to {net.strip()}")

Path(output_path).parent.mkdir(parents=True, exist_ok=True)
Path(output_path).write_text(text)
