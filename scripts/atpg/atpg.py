#!/usr/bin/env python3

import argparse
import collections
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import atspeed
import chain
import circuit
import engine
import faults as fault_list
import liberty
import output
import sim
import units

RELAXATIONS = ["scan_mode", "scan_en", "ports", "unknowns", "clocks"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fersmite_vp")
    parser.add_argument("--simulator", required=True, help="the built fault simulator library")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=2000, help="SAT conflict limit per fault")
    parser.add_argument("--free-conflicts", type=int, default=50000,
                        help="SAT conflict limit per fault of the redundancy check with every input free")
    parser.add_argument("--random-min-new", type=int, default=128,
                        help="random patterns stop after a batch of 64 that detects fewer new faults")
    parser.add_argument("--treatments", default="forced,held")
    parser.add_argument("--sat-budget", type=int, default=0,
                        help="most SAT calls for targets in one treatment, 0 for no limit; faults left over stay undetected")
    parser.add_argument("--atspeed", action="store_true",
                        help="launch-on-capture transition patterns instead of the stuck-at patterns")
    parser.add_argument("--mask", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                                                       "constraints", "atspeed_mask.txt"),
                        help="at-speed mask list")
    parser.add_argument("--stuck-faults", help="the stuck-at run's per-fault file, whose forced classes the at-speed "
                                               "classes take")
    arguments = parser.parse_args()
    if arguments.atspeed and not arguments.stuck_faults:
        parser.error("--atspeed needs --stuck-faults")

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    log_file = open(os.path.join(arguments.out, "atspeed.log" if arguments.atspeed else "atpg.log"), "w")

    def log(text):
        line = f"[{time.time() - started:7.1f} s] {text}"
        print(line, flush=True)
        log_file.write(line + "\n")
        log_file.flush()

    try:
        model = circuit.build(arguments.netlist, arguments.top, arguments.flow_home, None)
    except (circuit.ModelError, liberty.LibertyError, OSError) as error:
        log(f"atpg FAIL: {error}")
        return 1
    log(f"model: {len(model.kind)} nodes, {len(model.flops)} scan flops on {len(model.chains)} chains, "
        f"{len(model.xsources)} unknown sources")
    if arguments.atspeed:
        return atspeed.run(arguments, model, log)

    faults = fault_list.enumerate_faults(model)
    fault_list.mark_shift(model, faults)
    members = fault_list.collapse(model, faults)
    fault_list.structural_classes(model, faults, members)
    representatives = [faults[index] for index in sorted(members)]
    log(f"faults: {len(faults)} uncollapsed, {len(members)} collapsed, "
        f"{sum(1 for fault in faults if fault.status == 'spare')} on {len(model.spares)} spare cells")
    unit_of = units.attribute(model)
    for instance in model.spares:
        unit_of[instance] = "spare cells"

    simulator = sim.Simulator(arguments.simulator, model, arguments.threads)
    held = engine.held_values(model)

    # chain test, the same flush in both treatments
    chain_started = time.time()
    flush = chain.Flush(model, simulator, held)
    shift_faults = [fault for fault in representatives if fault.shift and fault.status is None]
    dead = [fault for fault in shift_faults if fault.dead_clock]
    enabled = [fault for fault in shift_faults if not fault.dead_clock]
    cones = flush.enable_cones(fault_list.enable_terminals(model))
    extra = {fault.index: cones[(fault.instance, fault.pin)] for fault in enabled if (fault.instance, fault.pin) in cones}
    chain_detected = set()
    order, found = flush.run(enabled, extra)
    chain_detected |= {fault.index for fault, seen in zip(order, found) if seen}
    order, found = flush.run_dead_clock(dead)
    chain_detected |= {fault.index for fault, seen in zip(order, found) if seen}
    chain_seconds = time.time() - chain_started
    log(f"chain test: {len(flush.scan_in_nodes)} chains, {flush.cycles} shift cycles; {len(chain_detected)} of "
        f"{len(shift_faults)} shift-only fault classes seen at scan_out ({chain_seconds:.0f} s)")

    free = engine.free_mode(model)
    whole = engine.whole_mode(model, free)
    readers = engine.state_inputs(model)
    modes = {"free": free, "whole": whole}
    treatments = {}
    for name in arguments.treatments.split(","):
        treatment = engine.Treatment(model, name)
        treatments[name] = treatment
        modes[name] = treatment.mode
        for relax in RELAXATIONS:
            modes[f"{name}:{relax}"] = engine.relaxed_mode(model, treatment, relax)
    pool = engine.start_pool(model, modes, arguments.threads)

    # shift-only faults the flush did not see: proved untestable only where nothing observes them, and redundant
    # only where not even a macro or non-scan flop reads them
    shift_left = [fault for fault in shift_faults if fault.index not in chain_detected]
    no_path = {}
    for fault in shift_left:
        cone, reached = engine.sat.forward_cone(model, fault.node, set(free.observed) | set(model.scan_outs.values()))
        if not reached:
            no_path[fault.index] = sorted(node for node in cone if node in whole.observed)

    # what an ATPG-untestable fault needs is named by the left-out state that its difference reaches
    def untestable(fault, endpoints):
        kinds = {readers[node][1] for node in endpoints if node in readers}
        if "macro" in kinds:
            cause = "macro clock" if fault.dead_clock else "macro input"
        elif "synchronizer" in kinds:
            cause = "synchronizer"
        elif "flop" in kinds:
            cause = "non-scan flop"
        else:
            cause = "scan output"
        return ("atpg_untestable", None, cause)

    results = {}
    free_cache = {}
    whole_cache = {}
    for name, treatment in treatments.items():
        treatment_started = time.time()
        known_unsat = set()
        if name == "held" and "forced" in results:
            # the held treatment only takes choices away, so what the forced one cannot test it cannot either
            known_unsat = results["forced"]["unsat"]
        capture = engine.Capture(model, simulator, treatment, arguments.seed, pool, arguments.conflicts,
                                 arguments.random_min_new, log, known_unsat, arguments.sat_budget)
        simulator.observe(treatment.observed)
        targets = [fault for fault in representatives if fault.status is None and not fault.shift]
        if name == "held" and "forced" in results:
            # the forced treatment's loads serve again with the inputs held, before any new pattern
            remaining = capture.reuse(targets, results["forced"]["capture"].patterns)
            remaining = capture.random_phase(remaining)
        else:
            remaining = capture.random_phase(targets)
        unsat = capture.deterministic_phase(remaining, name)
        lost = engine.compact(capture, targets, log)

        # protocol-untestable faults: redundant if untestable with every input free, else blocked
        needed = [fault for fault in unsat if fault.index not in free_cache]
        tasks = [(fault.index, fault.node, fault.inject, "free", arguments.free_conflicts) for fault in needed]
        for index, result in pool.map(engine.solve_task, tasks, chunksize=4):
            free_cache[index] = result[0]

        # untestable with every input free: redundant only if still so with the macro and non-scan flop inputs
        # observed, else untestable in the capture model alone
        needed = [fault for fault in unsat if free_cache[fault.index] == "unsat" and fault.index not in whole_cache]
        tasks = [(fault.index, fault.node, fault.inject, "whole", arguments.free_conflicts) for fault in needed]
        for index, result in pool.map(engine.endpoint_task, tasks, chunksize=4):
            whole_cache[index] = result
        blocked = [fault for fault in unsat if free_cache[fault.index] == "sat"]
        # what blocks a fault is named by the first constraint whose lifting frees it in constant propagation;
        # this names a cause and proves nothing
        causes = {}
        for relax in RELAXATIONS:
            screen = engine.Filter(model, modes[f"{name}:{relax}"])
            for fault in blocked:
                if fault.index not in causes and not screen.blocked(fault):
                    causes[fault.index] = relax
        seconds = time.time() - treatment_started

        status = {}
        for fault in representatives:
            if fault.status in ("tied", "unused", "spare"):
                status[fault.index] = (fault.status, None, "")
            elif fault.status == "masked":
                status[fault.index] = ("redundant", None, "masked by a pin on the same net")
            elif fault.shift:
                if fault.index in chain_detected:
                    status[fault.index] = ("chain", "chain", "")
                elif fault.index in no_path and not no_path[fault.index]:
                    status[fault.index] = ("redundant", None, "no observation point")
                elif fault.index in no_path:
                    status[fault.index] = untestable(fault, no_path[fault.index])
                elif (fault.instance, fault.pin) in cones:
                    status[fault.index] = ("undetected", None, "scan_en network stuck low")
                else:
                    status[fault.index] = ("undetected", None, "shift-only, not seen by the flush")
            else:
                state = capture.status.get(fault.index)
                if state == "detected":
                    status[fault.index] = ("detected", capture.first[fault.index], "")
                elif state == "unsat":
                    verdict = free_cache[fault.index]
                    if verdict == "unsat":
                        whole_verdict, endpoints = whole_cache[fault.index]
                        if whole_verdict == "unsat":
                            status[fault.index] = ("redundant", None, "")
                        elif whole_verdict == "sat":
                            status[fault.index] = untestable(fault, endpoints)
                        else:
                            status[fault.index] = ("atpg_untestable", None, "whole-circuit check aborted")
                    elif verdict == "sat":
                        status[fault.index] = ("blocked", None, causes.get(fault.index, "several constraints"))
                    else:
                        status[fault.index] = ("undetected", None, "protocol-untestable, free check aborted")
                elif state == "aborted":
                    status[fault.index] = ("aborted", None, "conflict limit")
                elif state == "lost":
                    status[fault.index] = ("undetected", None, "lost in compaction")
                else:
                    status[fault.index] = ("undetected", None, "")
        per_fault = {}
        for fault in faults:
            per_fault[fault.index] = status[fault.representative]
        results[name] = {
            "capture": capture, "status": per_fault, "seconds": seconds, "treatment": treatment,
            "unsat": {fault.index for fault in unsat}, "lost": lost,
        }
        log(f"{name}: {len(capture.patterns.clocks)} patterns ({capture.random_patterns} random), "
            f"{capture.sat_calls} SAT calls, {capture.validation_failures} validation failures, {seconds:.0f} s")

    pool.close()
    pool.join()

    # files
    for name, result in results.items():
        output.write_patterns(os.path.join(arguments.out, f"patterns_{name}.txt"), model, result, arguments,
                              simulator)
        output.write_stil(os.path.join(arguments.out, f"patterns_{name}.stil"), model, result, arguments, flush)
    output.write_faults(os.path.join(arguments.out, "faults.txt"), model, faults, results, unit_of, arguments)
    total_seconds = time.time() - started
    whole_checks = collections.Counter(verdict for verdict, _ in whole_cache.values())
    output.write_report(os.path.join(arguments.out, "report.txt"), model, faults, members, results, unit_of,
                        flush, chain_seconds, total_seconds, arguments, whole_checks)
    simulator.close()
    log(f"atpg done in {total_seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
