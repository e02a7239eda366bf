import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import unit_image


def attribute(model):
    """Each instance's RTL unit from its name's prefix, and for generated names the vote of its net neighbours."""
    connections = model.netlist
    names = sorted(connections.cell_of)
    cells = []
    for name in names:
        kind, named = unit_image.classify(name.replace("[", "\\["), connections.cell_of[name])
        cells.append({"name": name, "class": kind, "unit": kind if named else None, "named": named})
    nets = {}
    for instance, pins in connections.instance_pins.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((instance, pin))
    label, _, _ = unit_image.trace(cells, list(nets.values()))
    result = {}
    for cell, unit in zip(cells, label):
        result[cell["name"]] = unit if unit is not None else cell["class"]
    return result
