#!/usr/bin/env python3
# ============================================================================
# check_shell_routes.py - routed image against the route lock
# ============================================================================
import argparse
import ast
import json
import sys

STRENGTH_LOCKED = 5


def locked_routes(path):
    # read the table as data, because running the lock needs a nextpnr context
    with open(path) as handle:
        tree = ast.parse(handle.read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and [getattr(target, "id", None) for target in node.targets] == ["ROUTES"]:
            routes = ast.literal_eval(node.value)
            if not isinstance(routes, dict) or not routes:
                raise ValueError("ROUTES of %s is empty" % path)
            return routes
    raise ValueError("%s has no ROUTES table" % path)


def routed_module(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise ValueError("%s holds %d modules, a routed netlist has one" % (path, len(modules)))
    return next(iter(modules.values()))


def parse_routing(text):
    fields = text.split(";")
    if len(fields) % 3 != 0:
        raise ValueError("ROUTING has %d fields, not wire, pip, strength triples" % len(fields))
    return [(fields[index], fields[index + 1], int(fields[index + 2])) for index in range(0, len(fields), 3)]


def check_net(name, route, module):
    problems = []
    net = module.get("netnames", {}).get(name)
    if net is None or "ROUTING" not in net.get("attributes", {}):
        return ["net %s is not routed in the image" % name]
    triples = parse_routing(net["attributes"]["ROUTING"])

    cells = module.get("cells", {})
    for role in ("driver", "sink"):
        cell, port, bel = route[role]
        placed = cells.get(cell, {}).get("attributes", {}).get("NEXTPNR_BEL")
        if placed != bel:
            problems.append("%s %s of %s is at %s, lock says %s" % (role, cell, name, placed or "nowhere", bel))
        if net["bits"][0] not in cells.get(cell, {}).get("connections", {}).get(port, []):
            problems.append("%s.%s is not on net %s" % (cell, port, name))

    locked = set((wire, pip) for wire, pip in route["wires"])
    routed = set((wire, pip) for wire, pip, _ in triples)
    for wire, pip in sorted(locked - routed):
        problems.append("%s lacks %s" % (name, pip or "source wire " + wire))
    for wire, pip in sorted(routed - locked):
        problems.append("%s has %s, not in the lock" % (name, pip or "source wire " + wire))
    weak = [pip or wire for wire, pip, strength in triples if strength != STRENGTH_LOCKED]
    if weak:
        problems.append("%s has %d wires not bound locked, e.g. %s" % (name, len(weak), weak[0]))
    return problems


def main():
    parser = argparse.ArgumentParser(description="check that a routed image carries the locked routes")
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("--routes", default="constraints/shell_routes.py", help="route lock")
    parser.add_argument("--delays", help="timebase_delays.json of the image, for the report")
    args = parser.parse_args()

    try:
        routes = locked_routes(args.routes)
        module = routed_module(args.routed)
        problems = []
        for name in sorted(routes):
            problems += check_net(name, routes[name], module)
        delays = {}
        if args.delays:
            with open(args.delays) as handle:
                for direction, figures in sorted(json.load(handle).items()):
                    step = figures["reference"]["steps"][0]
                    delays[step["net"]] = (direction, step["ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError, SyntaxError) as problem:
        print("check_shell_routes: FAIL, %s: %s" % (type(problem).__name__, problem))
        return 1

    for name in sorted(routes):
        text = "check_shell_routes: %s %d pips" % (name, len(routes[name]["wires"]) - 1)
        if name in delays:
            text += ", direction %s, LUT to CLKI %.3f ns" % delays[name]
        print(text)
    if args.delays and set(delays) != set(routes):
        problems.append("timebase delays cover %s, the lock %s" % (sorted(delays), sorted(routes)))
    for text in problems:
        print("check_shell_routes: " + text)
    if problems:
        print("check_shell_routes: FAIL, %d differences from %s" % (len(problems), args.routes))
        return 1
    print("check_shell_routes: PASS, %d nets as locked in %s" % (len(routes), args.routed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
