#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py  Fmax and utilization table over seeds
# ============================================================================
"""Reads the nextpnr report of every seed and prints the clock table against
the targets and the utilization. Exits non-zero if a report is missing, a
clock misses its target on every seed, a seed has a hold violation, an
unfinished log, a crossing path over its bound or a flop that samples an
asynchronous clear from another clock, or its crossings cannot be
checked."""
import json
import os
import re
import sys

TARGETS = {          # MHz, by a substring of the clock net name
    "clk_core": 67.5,
    "clk_gear": 135.0,
    "eclk": 270.0,
    "clk_sram": 100.0,
    "clk_eth": 125.0,
    "rgmii_rxc": 125.0,
    "clk_ctrl": 50.0,
    "card_clk": 135.0,
}


# Crossing nets that never change while their destination reads them: the
# ODDRX2F reset changes only with the edge clock stopped, and the restart key
# only while the schedule path is held in reset. A path through one of them
# need not fit a clock period. Every other path of the same clock pair is
# bounded.
QUASI_STATIC = {
    "gearing_hold": "ODDRX2F reset, changed only while ECLKSYNCB is stopped",
    "restart_key": "restart key, changed only while the schedule path is held in reset, held "
                   "while the prefetch seeks as the top-level testbench asserts",
}


# A synchronizer chain (reset_sync, sync_bits) takes its reset asynchronously
# and retimes the release, so the arrival at the LSR of a chain flop is not
# bounded by a clock period. Packing names the last flop of a reset_sync
# after its output, so a flop on the same reset net as a chain flop counts
# as part of the chain while that net resets no more than RESET_STAGES flops.
CHAIN_RESET = re.compile(r"(^|\.)chain_TRELLIS_FF[^.]*$")
RESET_STAGES = 3


def chain_reset_nets(report):
    """Nets whose LSR loads are the flops of one synchronizer chain."""
    found = set()
    for net in report["detailed_net_timings"]:
        cells = {e["cell"] for e in net["endpoints"] if e["port"] == "LSR"}
        if cells and len(cells) <= RESET_STAGES and any(CHAIN_RESET.search(cell) for cell in cells):
            found.add(net["net"])
    return found


# ----------------------------------------------------------------------------
# Paths through an asynchronous clear
# ----------------------------------------------------------------------------
# A reset net clears its flops as soon as it asserts, and so do the reset
# nets that those flops drive in turn. The routed report ends such a path
# at the first LSR pin and nextpnr times no LSR to Q arc, so the walk below
# follows it. A flop that samples a flop cleared this way is a finding when
# it is clocked by the same clock as that flop, is not cleared by the same
# reset, and the reset can assert on another clock's edge.
#
# Flops without an asynchronous reset count as cleared, because their
# contents are only read behind a flag of their reset unit. So do flops
# whose reset is taken from a cleared flop through a synchronizer, because
# they are cleared a few clocks later. A synchronizer stage is an intended
# endpoint. A reset is taken to assert on a flop's clock edge unless that
# flop is a stage of a reset synchronizer, which asserts only through its
# own reset.
SYNC_STAGE = re.compile(r"(^|\.)chain(\[[0-9]+\])*(_TRELLIS_FF[^.]*)?$")


def async_clear_findings(flops, fan_out, drivers):
    """flops: name -> (clock net, asynchronous reset net or None, Q net,
    synchronizer stage). fan_out: net -> [(flop, port)] of the flop input
    pins that it reaches through logic. drivers: net -> launch clocks of
    the flops whose Q reaches it through logic, "<async>" for a pad.
    Returns (root net, launch clocks, cleared flop, sampling flop)."""
    cleared_by = {}
    for name, (_, reset, _, _) in flops.items():
        if reset is not None:
            cleared_by.setdefault(reset, []).append(name)

    findings = []
    for root in sorted(cleared_by):
        launch = set(drivers.get(root, ()))
        if not launch:
            continue
        cleared, seen, stack = set(), {root}, [root]
        while stack:
            net = stack.pop()
            for name in cleared_by.get(net, ()):
                if name in cleared:
                    continue
                cleared.add(name)
                for user, port in fan_out.get(flops[name][2], ()):
                    reset = flops[user][1]
                    if port == "LSR" and reset is not None and reset not in seen:
                        seen.add(reset)
                        stack.append(reset)

        # Resets taken from the cleared flops through synchronizers
        later, passed = set(), set()
        stack = [flops[name][2] for name in cleared]
        while stack:
            for user, port in fan_out.get(stack.pop(), ()):
                if port == "LSR":
                    later.add(flops[user][1])
                elif flops[user][3] and user not in passed:
                    passed.add(user)
                    stack.append(flops[user][2])

        for name in sorted(cleared):
            clock = flops[name][0]
            if not launch - {clock}:
                continue
            for user, port in fan_out.get(flops[name][2], ()):
                user_clock, user_reset, _, stage = flops[user]
                if user in cleared or user_reset is None or user_reset in later or stage:
                    continue
                if user_clock != clock:
                    continue
                findings.append((root, sorted(launch), name, user))
    return findings


def is_quasi_static(net):
    return any(net == key or net.startswith(key + "[") for key in QUASI_STATIC)


def clock_name(event):
    return event.split()[-1].replace("$glbnet$", "")


def crossings(report, cones, insertion, periods, setup):
    """Worst routed delay of every clock pair over its endpoints, apart from
    those that every path of the launch clock reaches through a quasi-static
    net. nextpnr lists one path a clock pair, so the endpoint arrivals of
    --detailed-timing-report are used. Each is taken less the shortest clock
    route of its launch clock and plus the largest setup time of the log, so
    it can only come out longer than the path. An endpoint that the launch
    clock reaches both through a quasi-static net and otherwise is bounded."""
    pairs = {}
    chain_nets = chain_reset_nets(report)
    for net in report["detailed_net_timings"]:
        launch = clock_name(net["event"])
        cone = cones.get(net["net"])
        for endpoint in net["endpoints"]:
            capture = clock_name(endpoint["event"])
            if launch == capture:
                continue
            delays = endpoint["delay"] if isinstance(endpoint["delay"], list) else [endpoint["delay"]]
            delay = max(delays) - insertion.get(launch, 0.0) + setup
            pair = pairs.setdefault((launch, capture), {
                "delay": 0.0, "endpoint": "", "exempt": 0, "exempt_delay": 0.0, "behind": set(),
                "chain_resets": 0, "chain_delay": 0.0})
            if endpoint["port"] == "LSR" and (CHAIN_RESET.search(endpoint["cell"]) or net["net"] in chain_nets):
                pair["chain_resets"] += 1
                pair["chain_delay"] = max(pair["chain_delay"], delay)
            elif cone is not None and launch not in cone["clocks"]:
                pair["exempt"] += 1
                pair["exempt_delay"] = max(pair["exempt_delay"], delay)
                pair["behind"] |= set(cone["behind"])
            elif delay > pair["delay"]:
                pair["delay"] = delay
                pair["endpoint"] = f"{endpoint['cell']}.{endpoint['port']}"
    rows = []
    for (launch, capture), pair in sorted(pairs.items()):
        if "<async>" in (launch, capture):
            bound = None
        else:
            bound = min(periods.get(launch, 1e9), periods.get(capture, 1e9))
        rows.append((launch, capture, bound, pair))
    return rows


def critical_nets(routed):
    """Nets of the cross-domain critical paths that nextpnr prints after
    routing, by clock pair."""
    paths = {}
    for block in re.split(r"Info: Critical path report for ", routed)[1:]:
        head = re.match(r"cross-domain path '(?:pos|neg)edge (.+?)' -> '(?:pos|neg)edge (.+?)':", block)
        if not head:
            continue
        body = block.split("\n\n")[0]
        nets = re.findall(r"routing\s+[0-9.]+\s+[0-9.]+\s+Net (\S+)", body)
        paths[(clock_name(head.group(1)), clock_name(head.group(2)))] = nets
    return paths


def read_cones(path):
    """Launch clocks of each net behind a quasi-static net and the clock
    insertion of each clock, from flow/quasi_static.py, or an error text."""
    if not os.path.exists(path):
        return None, f"no {os.path.basename(path)} (nextpnr --post-route flow/quasi_static.py)"
    with open(path) as handle:
        data = json.load(handle)
    if sorted(data.get("listed", [])) != sorted(QUASI_STATIC):
        return None, f"{os.path.basename(path)} lists other quasi-static nets than this summary"
    if "async_clears" not in data:
        return None, f"{os.path.basename(path)} has no paths through asynchronous clears"
    cones = {}
    for name, entry in data["nets"].items():
        cones[name] = {"clocks": {clock_name(c) for c in entry["clocks"]}, "behind": entry["behind"]}
    insertion = {clock_name(name): delay for name, delay in data["insertion"].items()}
    return (cones, insertion, data["async_clears"]), None


def hold_violations(text):
    """Hold violations that nextpnr lists after routing, or None if the log
    never reached the end of routing. nextpnr prints the count only when it
    is not zero."""
    if "Routing complete" not in text:
        return None
    routed = text.split("Routing complete")[-1]
    counts = [int(n) for n in re.findall(r"([0-9]+) Hold/min time violations", routed)]
    listed = len(re.findall(r"Hold/min time violation for", routed))
    return max(counts + [listed, 0])


def target_of(clock):
    for key, value in TARGETS.items():
        if key in clock:
            return value
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: pnr_summary.py PNR_DIR SEED...")
    pnr_dir, seeds = sys.argv[1], sys.argv[2:]
    reports = {}
    for seed in seeds:
        path = os.path.join(pnr_dir, f"seed{seed}", "report.json")
        rc_path = os.path.join(pnr_dir, f"seed{seed}", "rc")
        rc = open(rc_path).read().strip() if os.path.exists(rc_path) else "?"
        if not os.path.exists(path):
            print(f"seed {seed}: no report (exit code {rc})")
            continue
        # The endpoint timing is read again per seed, to hold one at a time
        with open(path) as handle:
            report = json.load(handle)
        report["detailed"] = report.pop("detailed_net_timings", None) is not None
        reports[seed] = (report, rc)
    if not reports:
        sys.exit("no nextpnr report found")

    clocks = sorted({c for report, _ in reports.values() for c in report.get("fmax", {})})
    print("| Clock | Target (MHz) | " + " | ".join(f"seed {s}" for s in reports) + " |")
    print("|---|---|" + "---|" * len(reports))
    all_met = True
    for clock in clocks:
        target = target_of(clock)
        cells = []
        met_any = False
        for seed, (report, _) in reports.items():
            entry = report["fmax"].get(clock)
            if entry is None:
                cells.append("-")
                continue
            achieved = entry["achieved"]
            ok = target is not None and achieved >= target
            met_any |= ok
            cells.append(f"{achieved:.1f}{'' if ok else ' (miss)'}")
        if target is not None and not met_any:
            all_met = False
        print(f"| {clock} | {target if target else 'n/a'} | " + " | ".join(cells) + " |")

    print()
    first_report = next(iter(reports.values()))[0]
    print("| Resource | Used | Available | % |")
    print("|---|---|---|---|")
    for bel, entry in sorted(first_report.get("utilization", {}).items()):
        used, available = entry["used"], entry["available"]
        if used:
            print(f"| {bel} | {used} | {available} | {100.0 * used / available:.1f} |")

    print()
    for seed, (_, rc) in reports.items():
        log = os.path.join(pnr_dir, f"seed{seed}", "nextpnr.log")
        text = open(log).read() if os.path.exists(log) else ""
        final = re.findall(r"Max frequency for clock.*", text.split("Routing complete")[-1])
        failed = [line for line in final if "FAIL" in line]
        holds = hold_violations(text)
        print(f"seed {seed}: nextpnr exit code {rc}, {len(final)} clocks after routing, "
              f"{len(failed)} failing, "
              + ("log unfinished" if holds is None else f"{holds} hold violations"))
        if holds is None or holds > 0 or rc != "0":
            all_met = False
        periods = {}
        for line in final:
            found = re.search(r"'(?:\$glbnet\$)?([^']+)'.*at ([0-9.]+) MHz", line)
            if found:
                periods[found.group(1)] = 1000.0 / float(found.group(2))
        netlist, error = read_cones(os.path.join(pnr_dir, f"seed{seed}", "quasi_static.json"))
        if not reports[seed][0]["detailed"]:
            error = "report has no endpoint timing (nextpnr --detailed-timing-report)"
        if error:
            print(f"seed {seed}: crossings not checked: {error}")
            all_met = False
        else:
            setups = [float(value) for value in
                      re.findall(r"Info:\s+setup\s+([0-9.]+)\s", text.split("Routing complete")[-1])]
            setup = max(setups + [0.0])
            listed = {tuple(clock_name(side) for side in match)
                      for match in re.findall(r"Max delay (.+?)\s+-> (.+?)\s*: [0-9.]+ ns",
                                              text.split("Routing complete")[-1])}
            with open(os.path.join(pnr_dir, f"seed{seed}", "report.json")) as handle:
                report = json.load(handle)
            cones, insertion, clears = netlist
            rows = crossings(report, cones, insertion, periods, setup)
            del report
            missing = {pair for pair in listed - {(launch, capture) for launch, capture, _, _ in rows}
                       if "<async>" not in pair}
            # A pair with no endpoint in the report is exempt only if the
            # path that nextpnr prints for it runs through a quasi-static net
            paths = critical_nets(text.split("Routing complete")[-1])
            for launch, capture in sorted(missing):
                behind = sorted({net.split("[")[0] for net in paths.get((launch, capture), [])
                                 if is_quasi_static(net)})
                if behind:
                    print(f"seed {seed}: crossing {launch} -> {capture} has no endpoint timing, and its "
                          f"critical path runs behind " + ", ".join(f"{net}: {QUASI_STATIC[net]}" for net in behind))
                    continue
                print(f"seed {seed}: crossing {launch} -> {capture} has no endpoint timing")
                all_met = False
            for launch, capture, bound, pair in rows:
                exempt = ""
                if pair["exempt"]:
                    behind = ", ".join(f"{net}: {QUASI_STATIC[net]}" for net in sorted(pair["behind"]))
                    exempt = (f", {pair['exempt']} endpoints up to {pair['exempt_delay']:.2f} ns "
                              f"exempt behind {behind}")
                if pair["chain_resets"]:
                    exempt += (f", {pair['chain_resets']} endpoints up to {pair['chain_delay']:.2f} ns exempt "
                               f"as the asynchronous reset of a synchronizer chain")
                if bound is not None and pair["delay"] > bound:
                    all_met = False
                    print(f"seed {seed}: crossing {launch} -> {capture} {pair['delay']:.2f} ns "
                          f"at {pair['endpoint']} exceeds {bound:.2f} ns{exempt}")
                elif seed == next(iter(reports)):
                    limit = f"{bound:.2f} ns" if bound is not None else "none, asynchronous port"
                    print(f"seed {seed}: crossing {launch} -> {capture} {pair['delay']:.2f} ns, "
                          f"bound {limit}{exempt}")
            # A path through an asynchronous clear has no bound
            for clear in clears:
                all_met = False
                launch = ", ".join(clock_name(clock) for clock in clear["launch"])
                print(f"seed {seed}: asynchronous clear {clear['reset']} from {launch} clears "
                      f"{clear['cleared']}, sampled in its own clock by {clear['sampler']} outside its reset")
            if seed == next(iter(reports)) and not clears:
                print(f"seed {seed}: no flop samples an asynchronous clear from another clock")
        stdout = os.path.join(pnr_dir, f"seed{seed}", "stdout.log")
        if os.path.exists(stdout):
            for line in open(stdout):
                if line.startswith("region.py:"):
                    print(f"seed {seed}: {line.strip()}")
    sys.exit(0 if all_met else 1)


if __name__ == "__main__":
    main()
