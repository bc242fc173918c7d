#!/usr/bin/env python3
# ENTRIES sizing run

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rau_model as model

TARGET = 640
ROUND_TRIP = 400
NODE = 1
NATIVE_ALL = 0x1ff


def initial_value(node, word):
    return (word * 0x9e3779b97f4a7c15 + node) & model.MASK64


def workload(seed, native):
    rng = random.Random(seed)
    memory = {}

    # Open one window over the whole address space
    yield model.ConfigPacket(0, 0, 1, native, NODE, 47, 0)

    # Atomics to random lines, each with the old value that a sequential memory returns
    opcodes = list(range(model.CAS + 1)) if native == NATIVE_ALL else list(range(model.CAS))
    tag = 1
    while True:
        size = rng.choice((32, 64))
        address = rng.getrandbits(41) << 6 | rng.randrange(model.LINE_WORDS) << 3
        if size == 32:
            address |= rng.randrange(2) << 2
        word = address >> 3
        stored = memory.get(word, initial_value(NODE, word))
        shift = 32 if size == 32 and address & 4 else 0
        old = (stored >> shift) & ((1 << size) - 1)
        compare = old if rng.random() < 0.5 else rng.getrandbits(size)
        request = model.HostRequest(rng.choice(opcodes), tag, address, rng.getrandbits(64), compare, size)
        new = model.fetch_op(request.opcode, old, request.operand, compare, size)
        memory[word] = stored & ~(((1 << size) - 1) << shift) | new << shift
        request.expected = old
        yield request
        tag = tag % 1023 + 1


def measure(entries, seed, warmup, cycles, native, round_trip):
    unit = model.Unit(entries=entries, round_trip=round_trip, initial=initial_value)
    mismatches = []

    # Check every old value against the sequential memory
    def check(response):
        if response.kind == model.ATOMIC and response.value != response.request.expected:
            mismatches.append(response.tag)
        elif response.kind not in (model.ATOMIC, model.CFG_DONE):
            mismatches.append(response.tag)

    unit.host.on_response = check
    unit.host.source = workload(seed, native)

    # Run past the first round trips, then count completions
    unit.run(warmup)
    completed = unit.host.completed
    stalled = unit.top.stalled
    busy = sum(unit_slice.busy_entry_cycles for unit_slice in unit.slices)
    unit.run(cycles)
    completed = unit.host.completed - completed
    stalled = unit.top.stalled - stalled
    busy = sum(unit_slice.busy_entry_cycles for unit_slice in unit.slices) - busy
    if mismatches:
        raise model.ModelError("%d responses differ from the sequential memory" % len(mismatches))
    return {
        "ops": completed * 1000.0 / cycles,
        "stalled": 100.0 * stalled / cycles,
        "occupancy": busy / (cycles * model.SLICES * entries),
    }


def summarize(entries, seeds, warmup, cycles, native, round_trip):
    results = [measure(entries, seed, warmup, cycles, native, round_trip) for seed in seeds]
    summary = {key: sum(result[key] for result in results) / len(results) for key in results[0]}
    summary["lowest"] = min(result["ops"] for result in results)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Size ENTRIES with the transaction model.")
    parser.add_argument("--first", type=int, default=24)
    parser.add_argument("--last", type=int, default=48)
    parser.add_argument("--warmup", type=int, default=4000)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--round-trip", type=int, default=ROUND_TRIP)
    parser.add_argument("--emulated-entries", type=int, default=None)
    arguments = parser.parse_args()
    seeds = range(1, arguments.seeds + 1)

    print("native operations, random lines, %d-cycle round trip, %d cycles x %d seeds"
          % (arguments.round_trip, arguments.cycles, arguments.seeds))
    print("%7s  %10s  %11s  %13s  %15s"
          % ("ENTRIES", "ops/kcycle", "lowest seed", "entries busy", "host_req stall"))

    # A value sustains the target only when every seed reaches it
    smallest = None
    for entries in range(arguments.first, arguments.last + 1):
        result = summarize(entries, seeds, arguments.warmup, arguments.cycles, NATIVE_ALL, arguments.round_trip)
        print("%7d  %10.1f  %11.1f  %12.1f%%  %14.1f%%"
              % (entries, result["ops"], result["lowest"], 100.0 * result["occupancy"], result["stalled"]),
              flush=True)
        if smallest is None and result["lowest"] >= TARGET:
            smallest = entries

    if smallest is None:
        print("no ENTRIES in %d to %d sustains %d ops/kcycle" % (arguments.first, arguments.last, TARGET))
        return 1
    print("smallest ENTRIES sustaining %d ops/kcycle: %d" % (TARGET, smallest))

    # Measure operations that the window lacks at the chosen value
    chosen = arguments.emulated_entries or smallest
    result = summarize(chosen, seeds, arguments.warmup, arguments.cycles, 0, arguments.round_trip)
    print("emulated operations at ENTRIES %d: %.1f ops/kcycle (lowest seed %.1f), host_req stalled %.1f%%"
          % (chosen, result["ops"], result["lowest"], result["stalled"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
