# ============================================================================
# quasi_static.py  Launch clocks behind quasi-static crossing nets
# ============================================================================
# Run by nextpnr after routing. For every net in the fan-out of a net listed
# as quasi-static in tools/pnr_summary.py, writes the launch clocks that
# reach it without passing a quasi-static net, into the file named by
# QUASI_STATIC_JSON, together with the flops that sample a flop cleared
# through an asynchronous reset. Reachability is taken from the netlist
# only. A cell other than TRELLIS_FF passes every input to every output,
# which can only count a launch clock or a sampling flop too many.
import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "tools"))
from pnr_summary import QUASI_STATIC, SYNC_STAGE, async_clear_findings, is_quasi_static  # noqa: E402

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}
PAD_CELLS = {"TRELLIS_IO", "$nextpnr_ibuf", "$nextpnr_iobuf"}


# The iterators of the Python bindings are not iterable themselves, and a
# net's users can have holes that indexing trips over, so every container is
# walked with next() by hand.
def each(container):
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def pairs(mapping):
    for entry in each(mapping):
        yield entry.first, entry.second


def users_of(net):
    return list(each(net.users))


def inputs(cell):
    return [(name, port.net) for name, port in pairs(cell.ports)
            if port.net is not None and "PORT_OUT" not in str(port.type)]


def outputs(cell):
    return [port.net for name, port in pairs(cell.ports)
            if port.net is not None and "PORT_IN" not in str(port.type)]


# ----------------------------------------------------------------------------
# Fan-out of the quasi-static nets
# ----------------------------------------------------------------------------
nets = dict(pairs(ctx.nets))
found = sorted(name for name in nets if is_quasi_static(name))
behind = {}
for key in QUASI_STATIC:
    stack = [name for name in found if name == key or name.startswith(key + "[")]
    while stack:
        name = stack.pop()
        if key in behind.setdefault(name, set()):
            continue
        behind[name].add(key)
        for user in users_of(nets[name]):
            if user.cell.type == "TRELLIS_FF" or user.port in CLOCK_PORTS:
                continue
            stack.extend(net.name for net in outputs(user.cell))
cone = set(behind)

# ----------------------------------------------------------------------------
# Fan-in of the fan-out, cut at quasi-static nets
# ----------------------------------------------------------------------------
own = {}
fan_in = {}
stack = sorted(cone)
while stack:
    name = stack.pop()
    if name in own:
        continue
    own[name], fan_in[name] = set(), []
    if is_quasi_static(name):
        continue
    cell = nets[name].driver.cell
    if cell is None:
        own[name].add("<async>")
        continue
    ports = inputs(cell)
    own[name] |= {net.name for port, net in ports if port in CLOCK_PORTS}
    if cell.type == "TRELLIS_FF":
        continue
    if cell.type in PAD_CELLS:
        own[name].add("<async>")
    fan_in[name] = sorted({net.name for port, net in ports if port not in CLOCK_PORTS})
    stack.extend(fan_in[name])

# ----------------------------------------------------------------------------
# Launch clocks, grown until no set changes
# ----------------------------------------------------------------------------
# RAM cells pass their write inputs to their outputs here, which can close a
# loop, so the sets are grown over a work list instead of in one walk.
users = {}
for name, sources in fan_in.items():
    for source in sources:
        users.setdefault(source, []).append(name)

clocks = {name: set(value) for name, value in own.items()}
work = list(clocks)
while work:
    name = work.pop()
    grown = set(own[name])
    for source in fan_in[name]:
        grown |= clocks[source]
    if grown != clocks[name]:
        clocks[name] = grown
        work.extend(users.get(name, []))

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# An endpoint arrival in the report counts from the clock pin of its launch
# register, so the summary takes off the shortest clock route of that clock.
insertion = {}
for name, net in nets.items():
    for user in users_of(net):
        if user.port in CLOCK_PORTS:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            insertion[name] = min(delay, insertion.get(name, delay))

# ----------------------------------------------------------------------------
# Paths through asynchronous clears
# ----------------------------------------------------------------------------
CONSTANT_CELLS = {"GND", "VCC"}


def param(cell, key):
    for name, value in pairs(cell.params):
        if name == key:
            return str(value)
    return ""


def live(net):
    if net is None or net.driver.cell is None:
        return None
    if net.driver.cell.type in CONSTANT_CELLS or net.name.startswith("$PACKER_"):
        return None
    return net.name


flops = {}
for name, cell in pairs(ctx.cells):
    if cell.type != "TRELLIS_FF":
        continue
    ports = {port: value.net for port, value in pairs(cell.ports)}
    reset = live(ports.get("LSR"))
    is_async = "ASYNC" in param(cell, "SRMODE")
    flops[name] = (live(ports.get("CLK")), reset if is_async else None,
                   live(ports.get("Q")), bool(SYNC_STAGE.search(name)))

# Synchronizer stages: flops named as a chain, and a flop of the same clock
# whose D input is the Q of one, which packing names after its output. A
# packed flop fed straight from another flop takes its data on M, not DI.
data_of = {}
for name, cell in pairs(ctx.cells):
    if cell.type == "TRELLIS_FF":
        ports = {port: value.net for port, value in pairs(cell.ports)}
        data_of[name] = live(ports.get("DI")) or live(ports.get("M"))


def driving_flop(net):
    cell = nets[net].driver.cell if net is not None else None
    return cell.name if cell is not None and cell.type == "TRELLIS_FF" else None


grown = True
while grown:
    grown = False
    for name, (clock, reset, q, stage) in list(flops.items()):
        source = driving_flop(data_of[name])
        if not stage and source is not None and flops[source][3] and flops[source][0] == clock:
            flops[name] = (clock, reset, q, True)
            grown = True

# Stages of a reset synchronizer: a D input that is constant, or that is the
# Q of such a stage on the same reset, can only assert through the reset.
reset_stages = set()
grown = True
while grown:
    grown = False
    for name, (clock, reset, q, stage) in flops.items():
        if name in reset_stages or reset is None or not stage:
            continue
        source = driving_flop(data_of[name])
        if data_of[name] is None or (source in reset_stages and flops[source][1] == reset):
            reset_stages.add(name)
            grown = True

fan_out_of = {}


def fan_out(name):
    """Flop input pins that a net reaches through logic."""
    if name in fan_out_of:
        return fan_out_of[name]
    found, seen, stack = [], {name}, [name]
    while stack:
        for user in users_of(nets[stack.pop()]):
            if user.port in CLOCK_PORTS:
                continue
            if user.cell.type == "TRELLIS_FF":
                found.append((user.cell.name, user.port))
                continue
            for net in outputs(user.cell):
                if net.name not in seen:
                    seen.add(net.name)
                    stack.append(net.name)
    fan_out_of[name] = found
    return found


launch_of = {}


def launch_clocks(name):
    """Clocks of the flops whose Q reaches a net through logic."""
    if name in launch_of:
        return launch_of[name]
    found, seen, stack = set(), {name}, [name]
    while stack:
        cell = nets[stack.pop()].driver.cell
        if cell is None:
            continue
        if cell.type == "TRELLIS_FF":
            if cell.name not in reset_stages:
                found.add(flops[cell.name][0])
            continue
        if cell.type in PAD_CELLS:
            found.add("<async>")
        for port, net in inputs(cell):
            if port not in CLOCK_PORTS and net.name not in seen:
                seen.add(net.name)
                stack.append(net.name)
    launch_of[name] = found
    return found


q_nets = {entry[2] for entry in flops.values() if entry[2] is not None}
resets = {entry[1] for entry in flops.values() if entry[1] is not None}
clears = async_clear_findings(flops, {net: fan_out(net) for net in q_nets},
                              {net: launch_clocks(net) for net in resets})

path = os.environ.get("QUASI_STATIC_JSON", "quasi_static.json")
with open(path, "w") as handle:
    json.dump({"listed": sorted(QUASI_STATIC), "found": found, "insertion": insertion,
               "nets": {name: {"clocks": sorted(clocks[name]), "behind": sorted(behind[name])}
                        for name in sorted(cone)},
               "async_clears": [{"reset": root, "launch": launch, "cleared": cleared, "sampler": sampler}
                                for root, launch, cleared, sampler in clears]}, handle, indent=0)
print(f"quasi_static.py: {len(found)} quasi-static nets, {len(cone)} nets in their fan-out, "
      f"{len(resets)} asynchronous resets, {len(clears)} flops sampling an asynchronous clear")
