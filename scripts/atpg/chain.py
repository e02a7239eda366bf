import numpy as np

import circuit
import faults as fault_list

UNKNOWN, ZEROS, ONES = 0, 1, 2
GROUP = 64


def flush_bit(cycle):
    return (cycle >> 1) & 1


def flush_length(model):
    # the flush first fills every chain, so that the states behind an enable or clock fault are known, and is
    # then seen whole at scan_out with four bits to spare
    longest = max(len(chain["flops"]) for chain in model.chains)
    return 2 * longest + 4


def shift_constants(model, held):
    constants = []
    for bit, node in model.inputs.items():
        if bit.startswith("scan_in["):
            continue
        if bit in circuit.CLOCKS or bit in ("scan_mode", "scan_en"):
            constants.append((node, 1))
        else:
            constants.append((node, held[bit]))
    return constants


def fanin_closure(model, roots, stops):
    seen = set()
    pending = list(roots)
    while pending:
        node = pending.pop()
        if node in seen or node in stops:
            continue
        seen.add(node)
        pending.extend(model.fanin[node])
    return seen


class Flush:
    def __init__(self, model, simulator, held):
        self.model = model
        self.simulator = simulator
        self.cycles = flush_length(model)
        chains = len(model.chains)
        self.scan_in_nodes = [model.inputs[f"scan_in[{index}]"] for index in range(chains)]
        self.scan_out_nodes = [model.scan_outs[index] for index in range(chains)]
        self.data = np.zeros((self.cycles, chains), dtype=np.uint8)
        for cycle in range(self.cycles):
            self.data[cycle, :] = flush_bit(cycle)
        self.constants = shift_constants(model, held)
        self.state_nodes = [flop["state"] for flop in model.flops]
        self.capture_nodes = [flop["capture"] for flop in model.flops]

        # with scan_en high the data inputs and clock gate enables do not matter, so a chain's own nodes stop
        # there and leave them unknown; a fault that can take a scan enable low adds the cones behind it
        self.stops = set()
        for flop in model.flops:
            self.stops.add(model.pins[(flop["instance"], "D")])
        for instance, cell in model.netlist.cell_of.items():
            if circuit.CLOCK_GATE.match(cell):
                self.stops.add(model.pins[(instance, "ENA")])
        self.chain_flops = [[] for _ in range(chains)]
        for index, flop in enumerate(model.flops):
            self.chain_flops[flop["chain"]].append(index)
        self.chain_nodes = []
        self.node_chains = {}
        for chain in range(chains):
            roots = [self.capture_nodes[index] for index in self.chain_flops[chain]] + [self.scan_out_nodes[chain]]
            nodes = fanin_closure(model, roots, self.stops)
            self.chain_nodes.append(nodes)
            for node in nodes:
                self.node_chains.setdefault(node, set()).add(chain)

        everything = sorted(set().union(*self.chain_nodes))
        self.compare_one = np.zeros(self.cycles * chains, dtype=np.uint8)
        self.compare_zero = np.zeros(self.cycles * chains, dtype=np.uint8)
        _, one, zero, path_one, path_zero = simulator.shift(
            self, UNKNOWN, [([], everything, list(range(len(model.flops))))], record=True)
        self.expected_one = one
        self.expected_zero = zero
        self.compare_one = np.ascontiguousarray(one.reshape(-1))
        self.compare_zero = np.ascontiguousarray(zero.reshape(-1))
        self.path = (path_one, path_zero)

    def expected(self):
        """The good machine's scan_out over the flush: 0, 1 or X for each cycle and chain."""
        rows = []
        for cycle in range(self.cycles):
            rows.append("".join("1" if self.expected_one[cycle, chain] else ("0" if self.expected_zero[cycle, chain]
                                                                              else "X")
                                for chain in range(len(self.scan_out_nodes))))
        return rows

    def enable_cones(self, enable_terminals):
        """Per scan_en network pin, the data and enable pins whose cones a stuck-low enable brings in."""
        model = self.model
        extra = {}
        for key, terminals in enable_terminals.items():
            roots = []
            for instance, pin in terminals:
                cell = model.netlist.cell_of[instance]
                if circuit.SCAN_FLOP.match(cell):
                    roots.append(model.pins[(instance, "D")])
                else:
                    roots.append(model.pins[(instance, "ENA")])
            extra[key] = roots
        return extra

    def groups(self, faults, extra_roots):
        """Packs faults with the same chains into groups of 64, each with its nodes and own flops."""
        by_chains = {}
        for fault in faults:
            chains = tuple(sorted(self.node_chains.get(fault.node, ())))
            by_chains.setdefault(chains, []).append(fault)
        groups = []
        members = []
        for chains in sorted(by_chains):
            listed = by_chains[chains]
            for start in range(0, len(listed), GROUP):
                chunk = listed[start:start + GROUP]
                nodes = set()
                for chain in chains:
                    nodes |= self.chain_nodes[chain]
                roots = [root for fault in chunk for root in extra_roots.get(fault.index, [])]
                if roots:
                    nodes |= fanin_closure(self.model, roots, set())
                flops = [index for chain in chains for index in self.chain_flops[chain]]
                groups.append(([(fault.node, fault.inject) for fault in chunk], sorted(nodes), sorted(flops)))
                members.append(chunk)
        return groups, members

    def run(self, faults, extra_roots):
        """Faults seen at a scan_out over the flush from an unknown start."""
        groups, members = self.groups(faults, extra_roots)
        found = self.simulator.shift(self, UNKNOWN, groups, path=self.path)[0]
        return [fault for chunk in members for fault in chunk], found

    def run_dead_clock(self, faults):
        """Clock faults leave flops holding their power-up value, which three-valued simulation cannot know.

        With scan_en high and no enable fault, each chain shifts on its own and what reaches scan_out after the
        fill is a function of the last stopped flop's held bit alone, so a fault seen from an all-zero start and
        from an all-one start is seen from every start."""
        groups, members = self.groups(faults, {})
        result = None
        for initial in (ZEROS, ONES):
            found = self.simulator.shift(self, initial, groups, path=self.path)[0]
            result = found if result is None else result & found
        return [fault for chunk in members for fault in chunk], result
