from pysat.solvers import Solver

import circuit

SOLVER = "cadical153"


class Mode:
    """What a SAT instance may choose: the protocol's constraints, or every input free."""

    def __init__(self, model, observed, fixed, unknown, clock_choice, open_inputs=False, reference=None, cut=()):
        self.reference = reference or {}      # preferred input values, so that tests of different faults agree
        self.open_inputs = open_inputs        # inputs may stay X, so that the cube holds only what is needed
        self.observed = set(observed)
        self.fixed = dict(fixed)              # input node -> 0 or 1
        self.unknown = set(unknown)           # nodes that stay X
        self.clock_choice = clock_choice      # one clock pulses, chosen by the solver
        self.clocks = [model.inputs[clock] for clock in circuit.CLOCKS]
        self.cut = set(cut)                   # nodes taken as free inputs, their fanin left out


class Encoder:
    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.true = 1

    def variable(self):
        self.count += 1
        return self.count

    def add(self, clause):
        self.clauses.append(clause)

    def conjunction(self, literals):
        literals = [literal for literal in literals if literal != self.true]
        if -self.true in literals:
            return -self.true
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.variable()
        for literal in literals:
            self.add([-out, literal])
        self.add([out] + [-literal for literal in literals])
        return out

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def exclusive(self, first, second):
        if first in (self.true, -self.true):
            return -second if first == self.true else second
        if second in (self.true, -self.true):
            return -first if second == self.true else first
        out = self.variable()
        self.add([-out, first, second])
        self.add([-out, -first, -second])
        self.add([out, -first, second])
        self.add([out, first, -second])
        return out


def ternary(value):
    """(one, zero) literals of a value: binary values are a single literal."""
    if len(value) == 1:
        return value[0], -value[0]
    return value


def gate(encoder, kind, operands):
    if kind == circuit.BUF:
        return operands[0]
    if kind == circuit.NOT:
        if len(operands[0]) == 1:
            return (-operands[0][0],)
        return (operands[0][1], operands[0][0])
    if all(len(operand) == 1 for operand in operands):
        literals = [operand[0] for operand in operands]
        if kind == circuit.AND:
            return (encoder.conjunction(literals),)
        if kind == circuit.OR:
            return (encoder.disjunction(literals),)
        if kind == circuit.XOR:
            return (encoder.exclusive(literals[0], literals[1]),)
        if kind == circuit.MUX:
            select, low, high = literals
            return (encoder.disjunction([encoder.conjunction([select, high]), encoder.conjunction([-select, low]),
                                         encoder.conjunction([low, high])]),)
    pairs = [ternary(operand) for operand in operands]
    if kind == circuit.AND:
        return (encoder.conjunction([one for one, _ in pairs]), encoder.disjunction([zero for _, zero in pairs]))
    if kind == circuit.OR:
        return (encoder.disjunction([one for one, _ in pairs]), encoder.conjunction([zero for _, zero in pairs]))
    if kind == circuit.XOR:
        (a1, a0), (b1, b0) = pairs
        one = encoder.disjunction([encoder.conjunction([a1, b0]), encoder.conjunction([a0, b1])])
        zero = encoder.disjunction([encoder.conjunction([a1, b1]), encoder.conjunction([a0, b0])])
        return (one, zero)
    if kind == circuit.MUX:
        (s1, s0), (a1, a0), (b1, b0) = pairs
        one = encoder.disjunction([encoder.conjunction([s1, b1]), encoder.conjunction([s0, a1]),
                                   encoder.conjunction([a1, b1])])
        zero = encoder.disjunction([encoder.conjunction([s1, b0]), encoder.conjunction([s0, a0]),
                                    encoder.conjunction([a0, b0])])
        return (one, zero)
    raise ValueError(f"no encoding for node kind {kind}")


def forward_cone(model, site, observed):
    cone = set()
    pending = [site]
    while pending:
        node = pending.pop()
        if node in cone:
            continue
        cone.add(node)
        pending.extend(model.fanout[node])
    return cone, [node for node in cone if node in observed]


def solve(model, mode, site, stuck, conflicts, endpoints=False, require=None):
    """Returns ("sat", cube, clock, full inputs), ("unsat",) or ("aborted",) for one stuck-at fault; with endpoints,
    a test also gives the measured nodes that its difference reaches. require maps nodes to the good values that
    the test must also give them."""
    require = require or {}
    cone, reached = forward_cone(model, site, mode.observed)
    if not reached:
        return ("unsat",)
    region = set()
    pending = list(cone) + list(require)
    while pending:
        node = pending.pop()
        if node in region:
            continue
        region.add(node)
        if node not in mode.cut:
            pending.extend(model.fanin[node])

    encoder = Encoder()
    true = encoder.true
    clock_variable = encoder.variable() if mode.clock_choice else None
    good = {}
    inputs = {}
    for node in sorted(region):
        kind = model.kind[node]
        if node in mode.unknown:
            good[node] = (-true, -true)
        elif node in mode.cut:
            variable = encoder.variable()
            good[node] = (variable,)
        elif kind == circuit.INPUT:
            if node in mode.fixed:
                good[node] = (true if mode.fixed[node] else -true,)
            elif mode.clock_choice and node in mode.clocks:
                good[node] = (clock_variable if node == mode.clocks[0] else -clock_variable,)
            elif mode.open_inputs:
                # both rails false is X, and the solver's first choice, so unneeded inputs stay open
                one, zero = encoder.variable(), encoder.variable()
                encoder.add([-one, -zero])
                inputs[node] = (one, zero)
                good[node] = (one, zero)
            else:
                variable = encoder.variable()
                inputs[node] = variable
                good[node] = (variable,)
        elif kind == circuit.XSOURCE:
            variable = encoder.variable()
            inputs[node] = variable
            good[node] = (variable,)
        elif kind == circuit.CONST0:
            good[node] = (-true,)
        elif kind == circuit.CONST1:
            good[node] = (true,)
        else:
            good[node] = gate(encoder, kind, [good[source] for source in model.fanin[node]])

    faulty = {site: (true if stuck else -true,)}
    for node in sorted(cone):
        if node == site:
            continue
        operands = [faulty[source] if source in faulty else good[source] for source in model.fanin[node]]
        faulty[node] = gate(encoder, model.kind[node], operands)

    # a difference must run along a path of differing nodes from the site to a measured node
    along = {node: encoder.variable() for node in cone}
    for node in cone:
        good_one, good_zero = ternary(good[node])
        faulty_one, faulty_zero = ternary(faulty[node])
        if len(good[node]) == 1 and len(faulty[node]) == 1:
            difference = encoder.exclusive(good[node][0], faulty[node][0])
        else:
            difference = encoder.disjunction([encoder.conjunction([good_one, faulty_zero]),
                                              encoder.conjunction([good_zero, faulty_one])])
        encoder.add([-along[node], difference])
        if node not in mode.observed:
            encoder.add([-along[node]] + [along[target] for target in model.fanout[node] if target in cone])
    encoder.add([along[site]])
    for node, wanted in require.items():
        one, zero = ternary(good[node])
        encoder.add([one if wanted else zero])

    with Solver(name=SOLVER, bootstrap_with=encoder.clauses) as solver:
        if mode.reference:
            solver.set_phases([variable if mode.reference.get(node) else -variable
                               for node, variable in inputs.items() if not isinstance(variable, tuple)])
        solver.conf_budget(conflicts)
        result = solver.solve_limited()
        if result is None:
            return ("aborted",)
        if not result:
            return ("unsat",)
        assignment = solver.get_model()
    positive = set(literal for literal in assignment if literal > 0)

    def value(literal):
        return (literal in positive) if literal > 0 else (-literal not in positive)

    def known(node):
        one, zero = ternary(good[node])
        return 1 if value(one) else (0 if value(zero) else None)

    full = {}
    for node, variable in inputs.items():
        full[node] = int(variable in positive)
    clock = None
    if clock_variable is not None:
        clock = circuit.CLOCKS[0] if clock_variable in positive else circuit.CLOCKS[1]
    path = {node for node in cone if along[node] in positive}
    if endpoints:
        return ("sat", None, clock, full, sorted(node for node in path if node in mode.observed))
    cube = justify(model, good, known, inputs, full, cone, path, site, list(require))
    return ("sat", cube, clock, full)


def justify(model, good, known, inputs, full, cone, path, site, extra=()):
    """The inputs that the found test needs: the site's value, and the side inputs along the difference path,
    each traced back through one controlling input where a gate is controlled."""
    cube = {}
    seen = set()
    pending = [site] + list(extra)
    whole = []
    for node in path:
        sources = model.fanin[node]
        skipped = None
        if model.kind[node] == circuit.MUX and sources[0] not in path and known(sources[0]) is not None:
            skipped = sources[1] if known(sources[0]) else sources[2]
        for source in sources:
            if source in path or source == skipped:
                continue
            if source in cone:
                whole.append(source)
            else:
                pending.append(source)
    while whole:
        node = whole.pop()
        if node in seen:
            continue
        seen.add(node)
        if node in inputs:
            cube[node] = full[node]
        whole.extend(model.fanin[node])
    while pending:
        node = pending.pop()
        if node in seen:
            continue
        seen.add(node)
        kind = model.kind[node]
        if node in inputs:
            cube[node] = full[node]
            continue
        sources = model.fanin[node]
        if not sources:
            continue
        current = known(node)
        if kind in (circuit.AND, circuit.OR) and current is not None:
            controlling = 0 if kind == circuit.AND else 1
            if current == controlling:
                for source in sources:
                    if known(source) == controlling:
                        pending.append(source)
                        break
                else:
                    pending.extend(sources)
                continue
        if kind == circuit.MUX:
            select = known(sources[0])
            if select is not None:
                pending.append(sources[0])
                pending.append(sources[2] if select else sources[1])
                continue
        pending.extend(sources)
    return cube
