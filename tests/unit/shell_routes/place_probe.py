# ============================================================================
# place_probe.py - switch LUTs and PLLs on the sites of the route lock
# ============================================================================
import ast
import os

with open(os.environ["SHELL_ROUTES_PROBE"]) as handle:
    tree = ast.parse(handle.read())
routes = [ast.literal_eval(node.value) for node in tree.body
          if isinstance(node, ast.Assign) and [getattr(target, "id", None) for target in node.targets] == ["ROUTES"]]
if len(routes) != 1:
    raise RuntimeError("route lock %s has no single ROUTES table" % os.environ["SHELL_ROUTES_PROBE"])

for route in routes[0].values():
    for cell, _, bel in (route["driver"], route["sink"]):
        ctx.cells[cell].setAttr("BEL", bel)
        print("place_probe: %s at %s" % (cell, bel))
