#!/usr/bin/env python3
# ============================================================================
# test_shell_routes.py - route lock and its check on small inputs
# ============================================================================
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
SCRIPTS = os.path.join(ROOT, "scripts")
REFERENCE = os.path.join(ROOT, "tests", "cases", "shell_routes_routed.json")
STRENGTH_LOCKED = 5


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script)] + list(args),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def load(path):
    with open(path) as handle:
        return json.load(handle)


def save(path, netlist):
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    return path


def module(netlist):
    return next(iter(netlist["modules"].values()))


def triples(text):
    fields = text.split(";")
    return [fields[index:index + 3] for index in range(0, len(fields), 3)]


def join(items):
    return ";".join(";".join(item) for item in items)


# ----------------------------------------------------------------------------
# Stand-in for the nextpnr context
# ----------------------------------------------------------------------------
# Pips and BEL pins are those of the reference routes, each pip running from
# the wire before it on its route, and an unknown name raises AssertionError
# as the bindings do.

class Cell:
    def __init__(self, name, bel):
        self.name = name
        self.bel = bel


class PortRef:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = PortRef(None, None)
        self.sinks = []
        self.wires = {}

    @property
    def users(self):
        return iter(self.sinks)


class Context:
    def __init__(self, netlist):
        body = module(netlist)
        cells = {name: Cell(name, cell["attributes"]["NEXTPNR_BEL"]) for name, cell in body["cells"].items()}
        self.nets = {}
        self.pips = {}
        self.pins = {}
        self.bound_wires = {}
        self.bound_pips = {}
        for name, entry in body["netnames"].items():
            net = self.nets[name] = Net(name)
            for cell_name, cell in body["cells"].items():
                for port, bits in cell["connections"].items():
                    if bits != entry["bits"]:
                        continue
                    if cell["port_directions"][port] == "output":
                        net.driver = PortRef(cells[cell_name], port)
                    else:
                        net.sinks.append(PortRef(cells[cell_name], port))
            route = triples(entry["attributes"]["ROUTING"])
            for before, (wire, pip, _) in zip(route, route[1:]):
                self.pips[pip] = (before[0], wire)
            if net.driver.cell is not None:
                self.pins[(net.driver.cell.bel, net.driver.port)] = route[0][0]
            for user in net.sinks:
                self.pins[(user.cell.bel, user.port)] = route[-1][0]

    def pip(self, pip):
        if pip not in self.pips:
            raise AssertionError("Assertion failure: no pip named %s" % pip)
        return self.pips[pip]

    def getBelPinWire(self, bel, pin):
        return self.pins.get((bel, pin), "")

    def getPipSrcWire(self, pip):
        return self.pip(pip)[0]

    def getPipDstWire(self, pip):
        return self.pip(pip)[1]

    def checkWireAvail(self, wire):
        return wire not in self.bound_wires

    def checkPipAvail(self, pip):
        return pip not in self.bound_pips

    def bindWire(self, wire, net, strength):
        if wire in self.bound_wires:
            raise AssertionError("Assertion failure: w2n_entry == nullptr")
        self.bound_wires[wire] = net
        net.wires[wire] = ("", strength)

    def bindPip(self, pip, net, strength):
        if pip in self.bound_pips:
            raise AssertionError("Assertion failure: p2n_entry == nullptr")
        self.bound_pips[pip] = net
        self.bindWire(self.pip(pip)[1], net, strength)
        net.wires[self.pip(pip)[1]] = (pip, strength)

    def getBoundPipNet(self, pip):
        return self.bound_pips.get(pip)


def apply_routes(lock, context):
    with open(lock) as handle:
        code = handle.read()
    try:
        exec(compile(code, lock, "exec"), {"ctx": context, "STRENGTH_LOCKED": STRENGTH_LOCKED, "__name__": "routes"})
    except RuntimeError as problem:
        return str(problem)
    return None


# ----------------------------------------------------------------------------
# Lock written and applied
# ----------------------------------------------------------------------------

def lock_tests(work):
    failures = []
    lock = os.path.join(work, "shell_routes.py")
    code, output = run("shell_routes.py", REFERENCE, lock, "--run", "fixture routed_passthrough")
    if code != 0:
        return ["shell_routes.py failed on the fixture: %s" % output.strip()], lock
    with open(lock) as handle:
        head = handle.read(1200)
    for text in ("Generated by scripts/shell_routes.py", "fixture routed_passthrough", "Nets         2, 18 pips"):
        if text not in head:
            failures.append("route lock header lacks '%s'" % text)
    if "core_pll" in head:
        failures.append("route lock holds the PLL fed from a pad")

    context = Context(load(REFERENCE))
    problem = apply_routes(lock, context)
    locked = [wire for net in context.nets.values() for wire, (_, strength) in net.wires.items()
              if strength == STRENGTH_LOCKED]
    print("lock on its own netlist: %s, %d wires bound locked" % (problem or "accepted", len(locked)))
    if problem or len(locked) != 20:
        failures.append("lock on its own netlist: %s, %d wires bound locked" % (problem, len(locked)))

    def rename_net(context):
        context.nets["shell.clocks.txa_reference"] = context.nets.pop("shell.clocks.txa_ref")

    def unknown_pip(context):
        pip = "X2/Y92/0_0_F0->0_1_V02S0001"
        context.pips["X2/Y92/0_0_F0->0_1_V02S0101"] = context.pips.pop(pip)

    def taken_wire(context):
        context.bound_wires["X124/Y94/JCLK0"] = Net("core.clock_probe")

    def moved_driver(context):
        context.nets["shell.clocks.txb_ref"].driver.cell.bel = "X124/Y92/SLICEB.K0"

    def extra_user(context):
        net = context.nets["shell.clocks.txa_ref"]
        net.sinks.append(PortRef(Cell("shell.probe_TRELLIS_FF_Q", "X3/Y92/SLICEA.FF0"), "M"))

    def routed_before(context):
        context.bindWire("X2/Y92/F0_SLICE", context.nets["shell.clocks.txa_ref"], 1)

    planted = {"a locked net missing": rename_net, "a pip unknown to the device": unknown_pip,
               "a wire taken by another net": taken_wire, "the switch LUT on another site": moved_driver,
               "a second user on the reference net": extra_user, "a net routed before the lock": routed_before}
    for label, plant in planted.items():
        context = Context(load(REFERENCE))
        plant(context)
        problem = apply_routes(lock, context)
        print("lock with %s: %s" % (label, problem or "accepted"))
        if not problem:
            failures.append("lock accepted a design with %s" % label)
    return failures, lock


# ----------------------------------------------------------------------------
# Routed image against the lock
# ----------------------------------------------------------------------------

def check_tests(work, lock):
    failures = []
    reference = load(REFERENCE)
    image = load(REFERENCE)
    for entry in module(image)["netnames"].values():
        entry["attributes"]["ROUTING"] = join([wire, pip, str(STRENGTH_LOCKED)]
                                              for wire, pip, _ in triples(entry["attributes"]["ROUTING"]))
    image_path = save(os.path.join(work, "image.json"), image)

    with open(lock) as handle:
        text = handle.read()
    changed = os.path.join(work, "routes_changed.py")
    with open(changed, "w") as handle:
        handle.write(text.replace("X2/Y92/0_0_F0->0_1_V02S0001", "X2/Y92/0_0_F0->0_1_V02S0101", 1))
    empty = os.path.join(work, "routes_empty.py")
    with open(empty, "w") as handle:
        handle.write("ROUTES = {}\n")

    detour = load(image_path)
    net = module(detour)["netnames"]["shell.clocks.txb_ref"]
    route = triples(net["attributes"]["ROUTING"])
    route[2][1] = route[2][1].replace("V02S0201", "V02S0001")
    net["attributes"]["ROUTING"] = join(route)
    missing = load(image_path)
    del module(missing)["netnames"]["shell.clocks.txa_ref"]
    moved = load(image_path)
    module(moved)["cells"]["shell.clocks.txa_switch"]["attributes"]["NEXTPNR_BEL"] = "X2/Y92/SLICEB.K0"

    cases = [
        ("image routed with the lock", image_path, lock, 0, "PASS, 2 nets as locked"),
        ("image routed without the lock", save(os.path.join(work, "weak.json"), reference), lock, 1,
         "has 10 wires not bound locked"),
        ("lock with one pip changed", image_path, changed, 1, "lacks X2/Y92/0_0_F0->0_1_V02S0101"),
        ("image with one pip elsewhere", save(os.path.join(work, "detour.json"), detour), lock, 1,
         "has X124/Y92/0_0_F0->0_1_V02S0001, not in the lock"),
        ("image without a locked net", save(os.path.join(work, "missing.json"), missing), lock, 1,
         "net shell.clocks.txa_ref is not routed"),
        ("image with the switch LUT moved", save(os.path.join(work, "moved.json"), moved), lock, 1,
         "is at X2/Y92/SLICEB.K0, lock says X2/Y92/SLICEA.K0"),
        ("missing image", os.path.join(work, "absent.json"), lock, 1, "FAIL, FileNotFoundError"),
        ("missing lock", image_path, os.path.join(work, "absent.py"), 1, "FAIL, FileNotFoundError"),
        ("lock without routes", image_path, empty, 1, "FAIL, ValueError"),
    ]
    for label, routed, routes, want_code, want_text in cases:
        code, output = run("check_shell_routes.py", routed, "--routes", routes)
        print("check of %s: exit %d" % (label, code))
        if code != want_code or want_text not in output:
            failures.append("check of %s: exit %d, output %s" % (label, code, output.strip()))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures, lock = lock_tests(args.work)
    if os.path.exists(lock):
        failures += check_tests(args.work, lock)
    for text in failures:
        print("FAIL %s" % text)
    print("test_shell_routes: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
