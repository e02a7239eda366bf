import collections
import os
import time

import numpy as np

import atspeed_output
import circuit
import engine
import faults as fault_list
import sat
import sim
import units

RESETS = ("core_rst_n", "apb_rst_n")
PERIODS = {"core_clk": 893, "apb_clk": 10000}
DIRECTIONS = {0: "rise", 1: "fall"}
STUCK_OF = {"rise": 0, "fall": 1}
INHERITED = ("redundant", "tied", "unused", "spare", "blocked")
CLASSES = ["detected", "redundant", "tied", "unused", "spare", "blocked", "atpg_untestable", "aborted", "undetected"]
CAUSES = [
    ("held resets", "needs a reset pin to move between the pulses or to leave 1"),
    ("held inputs", "needs an input (scan_en and scan_mode among them) to change between load and capture"),
    ("unstrobed outputs", "seen only at an output port, which is not strobed"),
    ("masked flops", "seen only at flops of the at-speed mask list"),
    ("launch from the capture state", "testable with a free launch state, not from the response to the load"),
    ("clock pins", "a clock pin is low before the launch and before the capture, so the fault changes nothing"),
    ("stuck-at untestable", "untestable as a stuck-at fault in the capture model (macro inputs, synchronizers)"),
    ("tie cells", "held at one value by tie cells, so no transition is launched"),
    ("several constraints", "no test with a free launch state, the outputs strobed or the inputs free either"),
    ("cause check aborted", "a SAT check with a constraint lifted reached its conflict limit"),
    ("aborted", "the SAT conflict limit was reached under the protocol"),
    ("undetected", "not targeted within the SAT budget, or lost in compaction"),
]
CLASS_RULES = [
    ("detected", "a two-pulse pattern, simulated with fault dropping, launches the transition at the site and shows "
                 "the site's value from before the launch at an unmasked scan flop at the capture pulse"),
    ("redundant", "the stuck-at fault of the same pin (stuck-at 0 for rise, stuck-at 1 for fall) is redundant in the "
                  "stuck-at run with the ports forced"),
    ("tied", "that stuck-at fault is tied"),
    ("unused", "that stuck-at fault is unused"),
    ("spare", "that stuck-at fault is on a spare cell"),
    ("blocked", "that stuck-at fault is blocked by the stuck-at protocol"),
    ("atpg_untestable", "untestable under the at-speed protocol, proved by SAT on the two frames or by constants "
                        "of the protocol; counted against coverage"),
    ("aborted", "the SAT conflict limit was reached on the two frames"),
    ("undetected", "none of the above"),
]
GENERATOR = "scripts/atpg/atpg.py"


class AtSpeedError(Exception):
    pass


class TransitionFault:
    __slots__ = ("index", "instance", "pin", "value", "direction", "cell", "node", "launch", "inject", "clock",
                 "representative", "stuck_class")

    def __init__(self, stuck):
        self.index = stuck.index
        self.instance = stuck.instance
        self.pin = stuck.pin
        self.value = stuck.value
        self.direction = DIRECTIONS[stuck.value]
        self.cell = stuck.cell
        self.node = None
        self.launch = stuck.node
        self.inject = stuck.value
        self.clock = stuck.node is not None and stuck.dead_clock
        self.representative = stuck.index
        self.stuck_class = None


class TwoFrames:
    """The capture logic twice: node i of the one-frame model is the launch frame's node i and the capture frame's
    node i + size. Ports, constants and unknown sources feed the capture frame through buffers, and each scan flop's
    capture-frame state is a buffer on its launch-frame next state."""

    def __init__(self, model, stale=()):
        size = len(model.kind)
        self.size = size
        self.base = model
        # a stale flop enters the capture frame with its load, which only the model check asks for
        launch_of = {flop["state"]: flop["state"] if flop["instance"] in stale else flop["capture"]
                     for flop in model.flops}
        self.kind = list(model.kind)
        self.fanin = [list(sources) for sources in model.fanin]
        for node in range(size):
            kind = model.kind[node]
            if node in launch_of:
                self.kind.append(circuit.BUF)
                self.fanin.append([launch_of[node]])
            elif kind in (circuit.INPUT, circuit.CONST0, circuit.CONST1, circuit.XSOURCE):
                self.kind.append(circuit.BUF)
                self.fanin.append([node])
            else:
                self.kind.append(kind)
                self.fanin.append([source + size for source in model.fanin[node]])
        self.fanout = [[] for _ in range(2 * size)]
        for node, sources in enumerate(self.fanin):
            for source in sources:
                self.fanout[source].append(node)
        self.inputs = dict(model.inputs)
        self.outputs = {bit: node + size for bit, node in model.outputs.items()}
        self.xsources = list(model.xsources)
        self.chains = model.chains
        self.flops = []
        for flop in model.flops:
            entry = dict(flop)
            entry["launch"] = flop["capture"]
            entry["capture"] = flop["capture"] + size
            entry["second_state"] = flop["state"] + size
            self.flops.append(entry)
        self.capture_states = [flop["second_state"] for flop in self.flops]


def read_mask(path, model):
    """Flops of the mask list, in file order; a name that is no scan flop on a chain stops the run."""
    scan_flops = {flop["instance"] for flop in model.flops}
    masked = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            if words[0] not in scan_flops:
                raise AtSpeedError(f"at-speed mask list {path} line {number}: {words[0]} is not a scan flop of "
                                   f"the netlist")
            if len(words) < 2:
                raise AtSpeedError(f"at-speed mask list {path} line {number}: {words[0]} has no reason")
            if words[0] not in masked:
                masked.append(words[0])
    return masked


def read_stuck_classes(path, faults):
    """The forced treatment's class of every stuck-at fault, from the stuck-at run's per-fault file."""
    wanted = {(fault.instance, fault.pin, fault.value) for fault in faults}
    classes = {}
    column = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("# instance pin stuck "):
                names = words[1:]
                if "forced_class" not in names:
                    raise AtSpeedError(f"{path} line {number}: no forced_class column")
                column = names.index("forced_class")
                continue
            if line.startswith("#"):
                continue
            if column is None or len(words) <= column or words[2] not in ("0", "1") \
                    or words[column] not in fault_list.CLASSES:
                raise AtSpeedError(f"{path} line {number}: cannot parse '{line.strip()[:80]}'")
            key = (words[0], words[1], int(words[2]))
            if key not in wanted:
                raise AtSpeedError(f"{path} line {number}: {words[0]} {words[1]} is no fault site of the netlist")
            classes[key] = words[column]
    missing = wanted - set(classes)
    if missing:
        first = sorted(missing)[0]
        raise AtSpeedError(f"{path}: {len(missing)} fault sites of the netlist missing, first {first[0]} {first[1]}")
    return classes


def state_support(model, inputs=()):
    """Nodes whose value depends on some scan flop's state, or on one of the given inputs; the others cannot change
    between the pulses."""
    depends = [False] * len(model.kind)
    for flop in model.flops:
        depends[flop["state"]] = True
    for bit in inputs:
        depends[model.inputs[bit]] = True
    for node in range(len(model.kind)):
        if not depends[node] and any(depends[source] for source in model.fanin[node]):
            depends[node] = True
    return depends


class Treatment:
    def __init__(self, frames, masked):
        model = frames.base
        self.name = "atspeed"
        self.hold = {bit: 1 for bit in RESETS}
        self.set_inputs = [bit for bit in engine.functional_inputs(model) if bit not in RESETS]
        self.outputs = []
        masked = set(masked)
        self.observed = [flop["capture"] for flop in frames.flops if flop["instance"] not in masked]
        self.masked_nodes = [flop["capture"] for flop in frames.flops if flop["instance"] in masked]
        self.fixed = {frames.inputs["scan_mode"]: 1, frames.inputs["scan_en"]: 0}
        for bit, value in self.hold.items():
            self.fixed[frames.inputs[bit]] = value
        self.unknown = set(frames.xsources) | {frames.inputs[f"scan_in[{index}]"]
                                               for index in range(len(frames.chains))}
        self.mode = sat.Mode(frames, self.observed, self.fixed, self.unknown, True)

    def relaxed(self, frames, relax):
        """Screening constants and observation points with one group of the protocol's constraints lifted."""
        fixed = dict(self.fixed)
        observed = list(self.observed)
        if relax == "held resets":
            for bit in RESETS:
                del fixed[frames.inputs[bit]]
        elif relax == "held inputs":
            del fixed[frames.inputs["scan_en"]]
            del fixed[frames.inputs["scan_mode"]]
        elif relax == "tie cells":
            fixed = {}
        elif relax == "unstrobed outputs":
            observed += list(frames.outputs.values())
        elif relax == "masked flops":
            observed += self.masked_nodes
        return fixed, observed


class LaunchFilter:
    """Faults that the protocol's constants or the circuit's structure leave without a launched transition or a
    path to an observed flop, untestable without a SAT call."""

    def __init__(self, frames, fixed, observed, depends):
        self.values = engine.constants(frames, fixed, set())
        self.reach = engine.observable(frames, self.values, observed)
        self.depends = depends
        self.size = frames.size

    def blocked(self, fault):
        if not self.depends[fault.launch]:
            return True
        if self.values[fault.node] is not None and self.values[fault.node] == fault.inject:
            return True
        if self.values[fault.launch] is not None and self.values[fault.launch] != fault.inject:
            return True
        return not self.reach[fault.node]


def launch_task(task):
    index, site, stuck, launch, mode_name, conflicts = task
    result = sat.solve(engine.WORKER["model"], engine.WORKER["modes"][mode_name], site, stuck, conflicts,
                       require={launch: stuck})
    return index, result


def verdict_task(task):
    index, site, stuck, launch, mode_name, conflicts = task
    result = sat.solve(engine.WORKER["model"], engine.WORKER["modes"][mode_name], site, stuck, conflicts,
                       endpoints=True, require={launch: stuck})
    return index, result[0]


class Capture(engine.Capture):
    solver = staticmethod(launch_task)

    def __init__(self, frames, simulator, treatment, depends, *arguments, **options):
        super().__init__(frames, simulator, treatment, *arguments, **options)
        self.depends = depends

    def task(self, fault, mode_name):
        return (fault.index, fault.node, fault.inject, fault.launch, mode_name, self.conflicts)

    def screen(self):
        return LaunchFilter(self.model, self.treatment.fixed, self.treatment.observed, self.depends)

    def simulate(self, batch, faults):
        one, zero = self.words_of(batch)
        slots = (1 << len(batch)) - 1
        sites = np.array([fault.node for fault in faults], dtype=np.int32)
        stuck = np.array([fault.inject for fault in faults], dtype=np.int32)
        launch = np.array([fault.launch for fault in faults], dtype=np.int32)
        return self.simulator.detect_launch(one, zero, slots, sites, stuck, launch, stuck)


def transition_faults(model):
    stuck = fault_list.enumerate_faults(model)
    faults = [TransitionFault(fault) for fault in stuck]
    size = len(model.kind)
    for fault in faults:
        if fault.launch is not None:
            fault.node = fault.launch + size
    return stuck, faults


def group(faults):
    """Faults on the same node in the same direction are one fault; the first stands for the others."""
    first = {}
    members = {}
    for fault in faults:
        if fault.node is None:
            continue
        key = (fault.node, fault.inject)
        if key not in first:
            first[key] = fault.index
        fault.representative = first[key]
        members.setdefault(first[key], []).append(fault.index)
    return members


def run(arguments, model, log):
    started = time.time()
    try:
        masked = read_mask(arguments.mask, model)
        stuck, faults = transition_faults(model)
        classes = read_stuck_classes(arguments.stuck_faults, stuck)
    except (AtSpeedError, OSError) as error:
        log(f"atpg FAIL: {error}")
        return 1
    for fault in faults:
        fault.stuck_class = classes[(fault.instance, fault.pin, fault.value)]
    log(f"at-speed: {len(faults)} transition faults, {len(masked)} masked flops, stuck-at classes from "
        f"{os.path.abspath(arguments.stuck_faults)}")

    frames = TwoFrames(model)
    depends = state_support(model) + [False] * len(model.kind)
    for node in range(len(model.kind)):
        depends[node + len(model.kind)] = depends[node]
    # a reset pin that may move between the pulses launches through its own fanout too
    reset_depends = state_support(model, RESETS) + [False] * len(model.kind)
    for node in range(len(model.kind)):
        reset_depends[node + len(model.kind)] = reset_depends[node]
    members = group(faults)
    log(f"two frames: {len(frames.kind)} nodes, {len(members)} fault groups")
    unit_of = units.attribute(model)
    for instance in model.spares:
        unit_of[instance] = "spare cells"

    treatment = Treatment(frames, masked)
    simulator = sim.Simulator(arguments.simulator, frames, arguments.threads)
    simulator.observe(treatment.observed)
    cut = set(frames.capture_states)
    held = {frames.size + node for bit, node in frames.inputs.items() if bit not in circuit.CLOCKS}
    modes = {
        "atspeed": treatment.mode,
        "free_launch": sat.Mode(frames, treatment.observed, treatment.fixed, treatment.unknown, True, cut=cut),
        "free_launch_outputs": sat.Mode(frames, treatment.observed + list(frames.outputs.values()), treatment.fixed,
                                        treatment.unknown, True, cut=cut),
        "free_launch_inputs": sat.Mode(frames, treatment.observed, treatment.fixed, treatment.unknown, True,
                                       cut=cut | held),
    }
    pool = engine.start_pool(frames, modes, arguments.threads)

    # targets: one fault per group whose stuck-at class leaves it open
    open_groups = {representative for representative, indices in members.items()
                   if any(faults[index].stuck_class not in INHERITED and not faults[index].clock for index in indices)}
    targets = [faults[index] for index in sorted(open_groups)]
    log(f"at-speed: {len(targets)} fault groups targeted")
    capture = Capture(frames, simulator, treatment, depends, arguments.seed, pool, arguments.conflicts,
                      arguments.random_min_new, log, (), arguments.sat_budget)
    remaining = capture.random_phase(targets)
    unsat = capture.deterministic_phase(remaining, "atspeed")
    lost = engine.compact(capture, targets, log)

    # causes: a fault that the protocol's constants block is named by the first lifted constraint that frees it in
    # constant propagation; one that only SAT proves untestable by the first relaxed SAT check that finds a test
    causes = {}
    for fault in unsat:
        members_classes = {faults[index].stuck_class for index in members[fault.index]}
        if members_classes == {"atpg_untestable"}:
            causes[fault.index] = "stuck-at untestable"
    protocol = capture.screen()
    proved = [fault for fault in unsat if fault.index not in causes and not protocol.blocked(fault)]
    screened = [fault for fault in unsat if fault.index not in causes and protocol.blocked(fault)]
    for relax in ("held resets", "held inputs", "unstrobed outputs", "masked flops"):
        if relax == "masked flops" and not masked:
            continue
        fixed, observed = treatment.relaxed(frames, relax)
        screen = LaunchFilter(frames, fixed, observed, depends)
        if relax == "held resets":
            screen.depends = reset_depends
        if relax == "held inputs":
            screen.depends = [True] * len(frames.kind)
        for fault in screened:
            if fault.index not in causes and not screen.blocked(fault):
                causes[fault.index] = relax

    # constants that no lifted constraint frees come from tie cells
    screen = LaunchFilter(frames, {}, treatment.observed, depends)
    for fault in screened:
        if fault.index in causes:
            continue
        launch_value = screen.values[fault.launch]
        capture_value = screen.values[fault.node]
        if (launch_value is not None and launch_value != fault.inject) or capture_value == fault.inject:
            causes[fault.index] = "tie cells"
    left = proved + [fault for fault in screened if fault.index not in causes]
    for mode_name, cause in (("free_launch", "launch from the capture state"),
                             ("free_launch_outputs", "unstrobed outputs"), ("free_launch_inputs", "held inputs")):
        tasks = [(fault.index, fault.node, fault.inject, fault.launch, mode_name, arguments.conflicts)
                 for fault in left]
        verdicts = dict(pool.map(verdict_task, tasks, chunksize=4)) if tasks else {}
        for fault in left:
            if verdicts[fault.index] == "sat":
                causes[fault.index] = cause
            elif verdicts[fault.index] == "aborted":
                causes[fault.index] = "cause check aborted"
        left = [fault for fault in left if fault.index not in causes]
        log(f"at-speed: causes with {mode_name}: {len(tasks) - len(left)} named, {len(left)} left")
    for fault in left:
        causes[fault.index] = "several constraints"
    pool.close()
    pool.join()
    generation_seconds = time.time() - started

    # classes
    status = {}
    for fault in faults:
        if fault.stuck_class in INHERITED:
            status[fault.index] = (fault.stuck_class, None, "")
        elif fault.clock:
            status[fault.index] = ("atpg_untestable", None, "clock pins")
        elif fault.node is None:
            status[fault.index] = ("undetected", None, "undetected")
        else:
            state = capture.status.get(fault.representative)
            if state == "detected":
                status[fault.index] = ("detected", capture.first[fault.representative], "")
            elif state == "unsat":
                status[fault.index] = ("atpg_untestable", None, causes[fault.representative])
            elif state == "aborted":
                status[fault.index] = ("aborted", None, "aborted")
            else:
                status[fault.index] = ("undetected", None, "undetected")

    expected = atspeed_output.expected_values(frames, capture, masked)
    atspeed_output.write_patterns(os.path.join(arguments.out, "patterns_atspeed.txt"), model, frames, capture,
                                  expected, masked, arguments)
    atspeed_output.write_stil(os.path.join(arguments.out, "patterns_atspeed.stil"), model, capture, expected,
                              masked, arguments)
    atspeed_output.write_faults(os.path.join(arguments.out, "faults_atspeed.txt"), faults, status, unit_of,
                                arguments)
    atspeed_output.write_report(os.path.join(arguments.out, "report_atspeed.txt"), model, faults, status, capture,
                                masked, lost, arguments)
    simulator.close()
    log(f"at-speed: {len(capture.patterns.clocks)} patterns ({capture.random_patterns} random), "
        f"{capture.sat_calls} SAT calls, {capture.validation_failures} validation failures, "
        f"{generation_seconds:.0f} s to generate, {time.time() - started:.0f} s in all")
    return 0
