import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from split_pins import read_block, wire_pieces  # noqa: E402

# The spine and the tree run on M6. M7, which is vertical, carries their via stacks and
# the jog of one strap pitch from the spine's channel to the tree's.
RUN_LAYER = "M6"
STACK_LAYERS = ("M6", "M7")
STACK_LIMIT_UM = 3.0
JOG_LIMIT_UM = 8.0
RUN_SHARE = 0.9
NETS = {"spine": "clkspine_net_*", "tree": "clknode_net_*"}


def um(value):
    return value / 1000.0


def lengths(net):
    by_layer = {}
    rows = []
    segments, _vias = wire_pieces(net.getWire())
    for layer, start, end, _rect in segments:
        run = abs(end[0] - start[0]) + abs(end[1] - start[1])
        by_layer[layer] = by_layer.get(layer, 0) + run
        if layer == RUN_LAYER and start[1] == end[1] and run > 3000:
            rows.append(start[1])
        if layer not in STACK_LAYERS and run > STACK_LIMIT_UM * 1000:
            yield f"{net.getName()} runs {um(run):.1f} um on {layer}"
        if layer == "M7" and run > JOG_LIMIT_UM * 1000:
            yield f"{net.getName()} runs {um(run):.1f} um on M7, more than a jog between channels"
    total = sum(by_layer.values())
    if total == 0:
        yield f"{net.getName()} has no routed wire"
        return
    share = by_layer.get(RUN_LAYER, 0) / total
    if share < RUN_SHARE:
        yield f"{net.getName()} has {100 * share:.0f}% of its wire on {RUN_LAYER}"
    layers = ", ".join(f"{layer} {um(value):.1f}" for layer, value in sorted(by_layer.items()))
    print(f"check_clock_layers: {net.getName()}: {layers} um; {RUN_LAYER} runs at y = "
          f"{', '.join(sorted({f'{um(row):.3f}' for row in rows})) or 'none'} um")
    lengths.rows.setdefault(net.getName(), set()).update(rows)


lengths.rows = {}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/check_clock_layers.py DATABASE")
    path = sys.argv[1]
    _database, block = read_block(path)
    failures = []
    found = {kind: [] for kind in NETS}
    for net in block.getNets():
        for kind, pattern in NETS.items():
            if fnmatch.fnmatch(net.getName(), pattern):
                found[kind].append(net)
                if net.getWire() is None:
                    failures.append(f"{net.getName()} is not routed")
                else:
                    failures += list(lengths(net))
    for kind, nets in found.items():
        if not nets:
            failures.append(f"no {kind} net ({NETS[kind]}) in the database")

    # the spine keeps rows of its own, apart from the tree's runs
    spine_rows = set().union(*[lengths.rows.get(net.getName(), set()) for net in found["spine"]])
    tree_rows = set().union(*[lengths.rows.get(net.getName(), set()) for net in found["tree"]])
    shared = sorted(spine_rows & tree_rows)
    if shared:
        failures.append(f"spine and tree share M6 rows at y = {', '.join(f'{um(row):.3f}' for row in shared)} um")
    if spine_rows and tree_rows:
        print(f"check_clock_layers: spine on M6 rows {min(spine_rows) / 1000:.3f} to {max(spine_rows) / 1000:.3f} um, "
              f"tree on {min(tree_rows) / 1000:.3f} to {max(tree_rows) / 1000:.3f} um")

    if failures:
        print(f"check_clock_layers: FAIL, {len(failures)} findings in {path}")
        for failure in failures[:20]:
            print(f"  {failure}")
        sys.exit(1)
    print(f"check_clock_layers: PASS, {len(found['spine'])} spine and {len(found['tree'])} tree nets in {path}")


if __name__ == "__main__":
    main()
