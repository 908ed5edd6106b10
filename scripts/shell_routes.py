#!/usr/bin/env python3
# ============================================================================
# shell_routes.py - write the reference switch route lock
# ============================================================================
import argparse
import hashlib
import json
import sys

# The route lock is itself the nextpnr --pre-route script, run after the shell
# lock has placed the switch LUT and the PLL. Every wire and pip of a locked
# net is bound with the locked strength before the router starts, so the
# router takes the route as complete and cannot rip it up. Anything that does
# not match the netlist or the device stops the run.
APPLY = '''
# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------
import sys


def each(items):
    # the bindings hand out iterators that only support next()
    result = []
    while True:
        try:
            result.append(next(items))
        except StopIteration:
            return result
        except TypeError:
            return list(items)


def attempt(problems, text, action):
    # the bindings raise AssertionError for an unknown wire or pip name
    try:
        return action()
    except Exception as error:
        problems.append("%s: %s" % (text, str(error).strip()))
        return None


def cell_bel(cell):
    return str(cell.bel) if cell.bel else ""


def pin_wire(problems, bel, pin):
    return attempt(problems, "pin %s of %s" % (pin, bel), lambda: str(ctx.getBelPinWire(bel, pin)))


def check_ends(name, net, route, problems):
    cell, port, bel = route["driver"]
    driver = net.driver
    if driver.cell is None or driver.cell.name != cell or driver.port != port:
        problems.append("net %s is not driven by %s.%s" % (name, cell, port))
    elif cell_bel(driver.cell) != bel:
        problems.append("driver %s is at %s, lock says %s" % (cell, cell_bel(driver.cell) or "no BEL", bel))
    elif pin_wire(problems, bel, port) != route["wires"][0][0]:
        problems.append("net %s does not start on %s" % (name, route["wires"][0][0]))

    cell, port, bel = route["sink"]
    users = [(user.cell.name if user.cell is not None else None, user.port, user.cell)
             for user in each(net.users)]
    if len(users) != 1 or users[0][0] != cell or users[0][1] != port:
        problems.append("net %s has users %s, lock says %s.%s alone"
                        % (name, ", ".join("%s.%s" % user[:2] for user in users), cell, port))
    elif cell_bel(users[0][2]) != bel:
        problems.append("sink %s is at %s, lock says %s" % (cell, cell_bel(users[0][2]) or "no BEL", bel))
    elif pin_wire(problems, bel, port) != route["wires"][-1][0]:
        problems.append("net %s does not end on %s" % (name, route["wires"][-1][0]))


def bind_route(name, net, route, problems):
    bound = 0
    source, _ = route["wires"][0]
    if not ctx.checkWireAvail(source):
        problems.append("source wire %s of %s is taken" % (source, name))
        return 0
    ctx.bindWire(source, net, STRENGTH_LOCKED)
    on_route = set(wire for wire, _ in route["wires"])
    for wire, pip in route["wires"][1:]:
        ends = attempt(problems, "pip %s of %s" % (pip, name),
                       lambda: (str(ctx.getPipSrcWire(pip)), str(ctx.getPipDstWire(pip))))
        if ends is None:
            continue
        if ends[1] != wire:
            problems.append("pip %s of %s ends on %s, lock says %s" % (pip, name, ends[1], wire))
            continue
        if ends[0] not in on_route:
            problems.append("pip %s of %s starts on %s, off the route" % (pip, name, ends[0]))
            continue
        if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(wire):
            problems.append("pip %s or wire %s of %s is taken" % (pip, wire, name))
            continue
        if attempt(problems, "bind %s of %s" % (pip, name),
                   lambda: ctx.bindPip(pip, net, STRENGTH_LOCKED) or True) is None:
            continue
        holder = ctx.getBoundPipNet(pip)
        if holder is None or holder.name != name:
            problems.append("pip %s of %s did not bind" % (pip, name))
            continue
        bound += 1
    return bound


def apply_routes():
    problems = []
    pips = 0
    for name in sorted(ROUTES):
        route = ROUTES[name]
        try:
            net = ctx.nets[name]
        except (KeyError, IndexError):
            problems.append("net %s is not in the netlist" % name)
            continue
        check_ends(name, net, route, problems)
        if each(iter(net.wires)):
            problems.append("net %s is already routed before the lock" % name)
        if problems:
            continue
        pips += bind_route(name, net, route, problems)
    if problems:
        for text in problems[:20]:
            print("shell_routes: " + text)
        raise RuntimeError("route lock does not match this design (%d problems)" % len(problems))
    print("shell_routes: %d nets, %d pips bound locked" % (len(ROUTES), pips))
    sys.stdout.flush()


apply_routes()
'''


def routed_module(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise ValueError("%s holds %d modules, a routed netlist has one" % (path, len(modules)))
    return netlist.get("creator", "unknown tool"), next(iter(modules.values()))


def parse_routing(text):
    fields = text.split(";")
    if len(fields) % 3 != 0:
        raise ValueError("ROUTING has %d fields, not wire, pip, strength triples" % len(fields))
    return [(fields[index], fields[index + 1], int(fields[index + 2])) for index in range(0, len(fields), 3)]


def ends(cells, bit):
    drivers, users = [], []
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if bit in bits:
                (drivers if directions.get(port) == "output" else users).append((name, port))
    return drivers, users


# Every PLL whose CLKI is fed by a shell LUT gets its reference net locked.
def reference_routes(module, instance):
    cells = module.get("cells", {})
    nets = {}
    for name, net in module.get("netnames", {}).items():
        if "ROUTING" in net.get("attributes", {}):
            nets[tuple(net["bits"])] = name
    routes = {}
    for pll, cell in sorted(cells.items()):
        if cell["type"] != "EHXPLLL" or not pll.startswith(instance):
            continue
        bits = cell.get("connections", {}).get("CLKI", [])
        if len(bits) != 1 or (bits[0],) not in nets:
            raise ValueError("CLKI of %s has no routed net" % pll)
        name = nets[(bits[0],)]
        drivers, users = ends(cells, bits[0])
        if len(drivers) != 1 or cells[drivers[0][0]]["type"] != "TRELLIS_COMB":
            continue
        if users != [(pll, "CLKI")]:
            raise ValueError("net %s feeds %s besides %s.CLKI" % (name, users, pll))
        driver, port = drivers[0]
        triples = parse_routing(module["netnames"][name]["attributes"]["ROUTING"])
        if not triples or triples[0][1] != "" or any(pip == "" for _, pip, _ in triples[1:]):
            raise ValueError("route of %s does not start on a single source wire" % name)
        bels = [cells[item].get("attributes", {}).get("NEXTPNR_BEL") for item in (driver, pll)]
        if not all(bels):
            raise ValueError("net %s runs between unplaced cells" % name)
        routes[name] = {"driver": (driver, port, bels[0]), "sink": (pll, "CLKI", bels[1]),
                        "wires": [(wire, pip) for wire, pip, _ in triples]}
    return routes


def reference_delays(path):
    if path is None:
        return {}
    with open(path) as handle:
        figures = json.load(handle)
    delays = {}
    for direction in figures.values():
        steps = (direction.get("reference") or {}).get("steps", [])
        if steps and "net" in steps[0]:
            delays[steps[0]["net"]] = steps[0]["ns"]
    return delays


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def write_routes(output, routes, delays, source, creator, run):
    lines = [
        "# " + "=" * 76,
        "# shell_routes.py - reference switch routes, bound before routing",
        "# " + "=" * 76,
        "# Generated by scripts/shell_routes.py. Do not edit; regenerate it from",
        "# the routed passthrough build of record whenever the shell lock changes.",
        "#",
        "# Run          %s" % run,
        "# Routed JSON  sha256 %s" % source,
        "# Written by   %s" % creator,
        "# Nets         %d, %d pips" % (len(routes), sum(len(route["wires"]) - 1 for route in routes.values())),
        "",
        "ROUTES = {",
    ]
    for name in sorted(routes):
        route = routes[name]
        if name in delays:
            lines.append("    # %.3f ns" % delays[name])
        lines += [
            "    %s: {" % json.dumps(name),
            "        \"driver\": (%s)," % ", ".join(json.dumps(item) for item in route["driver"]),
            "        \"sink\":   (%s)," % ", ".join(json.dumps(item) for item in route["sink"]),
            "        \"wires\": [",
        ]
        lines += ["            (%s, %s)," % (json.dumps(wire), json.dumps(pip)) for wire, pip in route["wires"]]
        lines += ["        ],", "    },"]
    lines.append("}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n" + APPLY)


def main():
    parser = argparse.ArgumentParser(description="write the reference switch route lock from a routed netlist")
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("output", help="route lock, a nextpnr --pre-route script")
    parser.add_argument("--run", required=True, help="description of the run that made the routed netlist")
    parser.add_argument("--delays", help="timebase_delays.json of that run, for the delay of each net")
    parser.add_argument("--instance", default="shell.", help="name prefix of the shell cells")
    args = parser.parse_args()

    try:
        creator, module = routed_module(args.routed)
        routes = reference_routes(module, args.instance)
        delays = reference_delays(args.delays)
    except (OSError, ValueError, KeyError) as problem:
        print("shell_routes: %s" % problem)
        return 1
    if not routes:
        print("shell_routes: no PLL under %s takes its reference from a LUT" % args.instance)
        return 1
    write_routes(args.output, routes, delays, digest(args.routed), creator, args.run)
    print("shell_routes: wrote %s with %d nets" % (args.output, len(routes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
