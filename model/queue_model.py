#!/usr/bin/env python3
"""Cycle model of release, crossbar credits and join bank queues."""

import argparse
import collections
import multiprocessing
import sys

import numpy as np

CORE_MHZ = 1125.0
TAP_MHZ = 664.0625
TAPS = 4
RELEASE_DELAY = 64
HOLD_LIMIT = 64
BUFFER_DEPTH = 64
PREFETCH_DEPTH = 4
RECORD_DEPTH = 2
MATCH_SHARE = 0.75
STREAM_RECORDS_PER_CYCLE = 2

# Pipeline in tap edges after the input register edge E (stamp sampled at E - 1). Both
# pointer Gray registers are taken to load one edge after their binary pointers, which is
# the slower choice.
WRITE_POINTER_EDGE = 4
FULL_TEST_EDGE = 2
READ_POINTER_SAMPLE_EDGE = 1

# Pipeline in core cycles
POINTER_SYNC_CYCLES = 2
READ_POINTER_GRAY_CYCLES = 2
READ_TO_HEAD_CYCLES = 3
GRANT_TO_QUEUE_CYCLES = 3

LARGEST_OFFSET = 40
OFFSET_SETS = {
    "zero": (0, 0, 0, 0),
    "spread": (0, 13, 27, LARGEST_OFFSET),
}

# Sizing cases set the depth. A hop through a switch puts 100 ns or more between two
# sightings of one packet, hence 128 cycles. In the stress cases the sightings on two or
# four taps are released in the same cycle, which a real path does not give.
CASES = (
    # traffic, hop delay, ppm, offsets, sizing
    ("uniform", 0, 100, "zero", True),
    ("uniform", 0, -100, "spread", True),
    ("quad", 128, 100, "spread", True),
    ("quad", 128, -100, "zero", True),
    ("pairs", 0, 100, "spread", False),
    ("quad", 0, -100, "zero", False),
)

DEPTHS = tuple(range(8, 33, 4))
BANK_COUNTS = (6, 8, 10, 12)


def tap_traffic(traffic, hop_delay, ppm, offsets, num_banks, per_tap, rng):
    period = CORE_MHZ / (TAP_MHZ * (1.0 + ppm * 1e-6))
    count = per_tap + 8
    edges = np.arange(-1, count + WRITE_POINTER_EDGE, dtype=np.float64) * period

    # In the bursty cases every packet is seen on two or four taps. Its sightings share one
    # signature and are released hop_delay cycles apart, within one cycle.
    base_phase = rng.uniform(100.0, 100.0 + period)
    streams = {"uniform": (0, 1, 2, 3), "pairs": (0, 0, 1, 1), "quad": (0, 0, 0, 0)}[traffic]
    stream_banks = [(rng.integers(0, 1 << 16, count) * num_banks) >> 16 for _ in range(TAPS)]

    taps = []
    for tap in range(TAPS):
        if traffic == "uniform":
            phase = rng.uniform(100.0, 100.0 + period) + offsets[tap]
        else:
            position = tap - streams.index(streams[tap])
            phase = base_phase + offsets[tap] + position * hop_delay + rng.uniform(0.0, 1.0)
        times = phase + edges
        stamp = np.floor(times[0:count]).astype(np.int64) - 1
        visible = np.floor(times[1 + WRITE_POINTER_EDGE:1 + WRITE_POINTER_EDGE + count]).astype(np.int64) \
            + POINTER_SYNC_CYCLES
        full_test = np.floor(times[1 + FULL_TEST_EDGE:1 + FULL_TEST_EDGE + count]).astype(np.int64)
        pointer_sample = times[1 + READ_POINTER_SAMPLE_EDGE:1 + READ_POINTER_SAMPLE_EDGE + count] \
            - READ_POINTER_GRAY_CYCLES
        stream = streams[tap]
        bank = stream_banks[stream]
        if traffic == "uniform":
            match = rng.random(count) < MATCH_SHARE
        else:
            match = np.full(count, streams.index(stream) != tap)
        release = stamp - offsets[tap] + RELEASE_DELAY
        latency = int(np.max(visible[:per_tap] + READ_TO_HEAD_CYCLES - stamp[:per_tap]))
        taps.append({
            "latency": latency,
            "release": release[:per_tap].tolist(),
            "stamp": stamp[:per_tap].tolist(),
            "visible": visible[:per_tap].tolist(),
            "full_test": full_test[:per_tap].tolist(),
            "pointer_sample": pointer_sample[:per_tap].tolist(),
            "bank": bank[:per_tap].tolist(),
            "match": match[:per_tap].tolist(),
        })
    return taps


def simulate(num_banks, depth, traffic, hop_delay, ppm, offset_name, descriptors, seed,
             credit_delay=1):
    rng = np.random.default_rng(seed)
    offsets = OFFSET_SETS[offset_name]
    per_tap = descriptors // TAPS
    taps = tap_traffic(traffic, hop_delay, ppm, offsets, num_banks, per_tap, rng)

    # Tap side and release state
    next_test = [0] * TAPS
    accepted = [0] * TAPS
    read_cycles = [[] for _ in range(TAPS)]
    reads_seen = [0] * TAPS
    buffer = [collections.deque() for _ in range(TAPS)]
    prefetch = [collections.deque() for _ in range(TAPS)]
    drops = 0
    buffer_peak = 0
    late = 0
    late_worst = 0
    released = 0

    # Crossbar and banks
    credits = [depth] * num_banks
    credit_returns = [[0] * num_banks for _ in range(4)]
    landing = [[] for _ in range(4)]
    queues = [collections.deque() for _ in range(num_banks)]
    bank_free = [0] * num_banks
    reserved_until = [0] * num_banks
    records = [collections.deque() for _ in range(num_banks)]
    records_waiting = 0
    builder_next = 0
    queue_peak = 0
    descriptor_ops = 0
    sweep_ops = 0
    records_sent = 0
    record_room = RECORD_DEPTH + 1

    first_cycle = min(tap["stamp"][0] for tap in taps)
    last_cycle = max(tap["release"][-1] for tap in taps) + 400
    cycle = first_cycle
    while cycle < last_cycle:
        slot = cycle & 3

        # Credits returned by earlier pops
        returned = credit_returns[slot]
        for bank in range(num_banks):
            if returned[bank]:
                credits[bank] += returned[bank]
                returned[bank] = 0

        # Crossbar register into the bank queues
        arrivals = landing[slot]
        if arrivals:
            for bank, match in arrivals:
                queue = queues[bank]
                queue.append(match)
                if len(queue) > queue_peak:
                    queue_peak = len(queue)
                    if queue_peak > depth:
                        raise RuntimeError("bank queue overflow")
            landing[slot] = []
        landing_later = landing[(cycle + GRANT_TO_QUEUE_CYCLES) & 3]
        lookahead = landing[(cycle + 1) & 3]

        for tap in range(TAPS):
            data = taps[tap]
            tap_buffer = buffer[tap]
            tap_prefetch = prefetch[tap]

            # Full test at the tap side against the synchronized read pointer
            index = next_test[tap]
            if index < per_tap and data["full_test"][index] <= cycle:
                full_test = data["full_test"]
                pointer_sample = data["pointer_sample"]
                reads = read_cycles[tap]
                while index < per_tap and full_test[index] <= cycle:
                    limit = pointer_sample[index]
                    seen = reads_seen[tap]
                    while seen < len(reads) and reads[seen] < limit:
                        seen += 1
                    reads_seen[tap] = seen
                    occupancy = accepted[tap] - seen
                    if occupancy > buffer_peak:
                        buffer_peak = occupancy
                    if occupancy >= BUFFER_DEPTH:
                        drops += 1
                    else:
                        accepted[tap] += 1
                        tap_buffer.append(index)
                    index += 1
                next_test[tap] = index

            # Read ahead into the prefetch queue
            if tap_buffer and len(tap_prefetch) < PREFETCH_DEPTH and data["visible"][tap_buffer[0]] <= cycle:
                index = tap_buffer.popleft()
                tap_prefetch.append((cycle + READ_TO_HEAD_CYCLES, index))
                read_cycles[tap].append(cycle)

            # Head decision and grant
            if tap_prefetch and tap_prefetch[0][0] <= cycle:
                index = tap_prefetch[0][1]
                release = data["release"][index]
                ahead = release - cycle
                if 1 <= ahead <= HOLD_LIMIT:
                    continue
                bank = data["bank"][index]
                if credits[bank] == 0:
                    continue
                credits[bank] -= 1
                tap_prefetch.popleft()
                released += 1
                if ahead < 0:
                    late += 1
                    if -ahead > late_worst:
                        late_worst = -ahead
                landing_later.append((bank, data["match"][index]))

        # Bank operation slots
        # A sweep op takes only a slot that no descriptor can use, so a bank waits one cycle
        # with an empty queue when the crossbar register holds a descriptor for it.
        for bank in range(num_banks):
            if cycle < bank_free[bank]:
                continue
            queue = queues[bank]
            held = len(records[bank]) + (1 if reserved_until[bank] > cycle else 0)
            if queue and held < record_room:
                match = queue.popleft()
                credit_returns[(cycle + credit_delay) & 3][bank] += 1
                bank_free[bank] = cycle + 2
                descriptor_ops += 1
                if match:
                    records[bank].append(cycle + 4)
                    records_waiting += 1
                else:
                    reserved_until[bank] = cycle + 3
            elif not queue and any(entry[0] == bank for entry in lookahead):
                continue
            else:
                bank_free[bank] = cycle + 2
                sweep_ops += 1

        # Record builder, two per cycle in round-robin order
        if records_waiting:
            taken = 0
            for step in range(num_banks):
                bank = (builder_next + step) % num_banks
                bank_records = records[bank]
                if bank_records and bank_records[0] <= cycle:
                    bank_records.popleft()
                    records_waiting -= 1
                    taken += 1
                    if taken == STREAM_RECORDS_PER_CYCLE:
                        builder_next = (bank + 1) % num_banks
                        break
            records_sent += taken

        cycle += 1

    offered = per_tap * TAPS
    if released + drops != offered:
        raise RuntimeError(f"lost descriptors: offered {offered}, released {released}, dropped {drops}")

    return {
        "num_banks": num_banks,
        "depth": depth,
        "traffic": traffic,
        "hop_delay": hop_delay,
        "ppm": ppm,
        "offsets": offset_name,
        "offered": offered,
        "late": late,
        "late_worst": late_worst,
        "drops": drops,
        "queue_peak": queue_peak,
        "buffer_peak": buffer_peak,
        "latency": max(tap["latency"] for tap in taps),
        "cycles": last_cycle - first_cycle,
        "descriptor_ops": descriptor_ops,
        "sweep_ops": sweep_ops,
        "records_sent": records_sent,
    }


def run_job(job):
    return simulate(*job)


def run_cells(cells, case_indices, descriptors, seed, threads, credit_delay):
    jobs = []
    job_cases = []
    for num_banks, depth in cells:
        for case_index in case_indices:
            job_cases.append(case_index)
            traffic, hop_delay, ppm, offset_name, _ = CASES[case_index]
            case_seed = seed * 1000 + num_banks * 10 + case_index
            jobs.append((num_banks, depth, traffic, hop_delay, ppm, offset_name, descriptors,
                         case_seed, credit_delay))
    if threads > 1:
        with multiprocessing.Pool(threads) as pool:
            results = pool.map(run_job, jobs, chunksize=1)
    else:
        results = [run_job(job) for job in jobs]
    for case_index, result in zip(job_cases, results):
        result["sizing"] = CASES[case_index][4]
    return results


def summarize(results, num_banks, depth, sizing):
    rows = [row for row in results
            if row["num_banks"] == num_banks and row["depth"] == depth and row["sizing"] == sizing]
    if not rows:
        return None
    return {
        "offered": sum(row["offered"] for row in rows),
        "late": sum(row["late"] for row in rows),
        "late_worst": max(row["late_worst"] for row in rows),
        "drops": sum(row["drops"] for row in rows),
        "queue_peak": max(row["queue_peak"] for row in rows),
        "buffer_peak": max(row["buffer_peak"] for row in rows),
        "latency": max(row["latency"] for row in rows),
    }


def smallest_depth(results, num_banks, depths, sizing=True):
    for depth in sorted(depths):
        summary = summarize(results, num_banks, depth, sizing)
        if summary and summary["late"] == 0 and summary["drops"] == 0:
            return depth
    return None


def stream_load(ppm):
    descriptors_per_cycle = TAPS * TAP_MHZ * (1.0 + ppm * 1e-6) / CORE_MHZ
    return descriptors_per_cycle, descriptors_per_cycle * MATCH_SHARE


def depth_text(depth):
    return str(depth) if depth else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banks", type=int, nargs="+", default=list(BANK_COUNTS))
    parser.add_argument("--depths", type=int, nargs="+", default=list(DEPTHS))
    parser.add_argument("--descriptors", type=int, default=700_000,
                        help="descriptors in each traffic case")
    parser.add_argument("--sizing-only", action="store_true", help="skip the stress cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--credit-delay", type=int, default=1, choices=(1, 2, 3),
                        help="cycles from a pop until its credit can be granted")
    parser.add_argument("--cases", action="store_true", help="print every traffic case")
    arguments = parser.parse_args()

    for depth in arguments.depths:
        if depth % 4 or depth < 4:
            parser.error(f"depth {depth} is not a positive multiple of 4")

    case_indices = [index for index, case in enumerate(CASES) if case[4] or not arguments.sizing_only]
    cells = [(num_banks, depth) for num_banks in arguments.banks for depth in arguments.depths]
    results = run_cells(cells, case_indices, arguments.descriptors, arguments.seed,
                        arguments.threads, arguments.credit_delay)

    if arguments.cases:
        print("banks depth traffic  hop  ppm offsets  offered    late worst drops queue buffer records/cycle")
        for row in results:
            print(f"{row['num_banks']:5d} {row['depth']:5d} {row['traffic']:8s} {row['hop_delay']:3d} "
                  f"{row['ppm']:+4d} {row['offsets']:7s} {row['offered']:8d} {row['late']:7d} "
                  f"{row['late_worst']:5d} {row['drops']:5d} {row['queue_peak']:5d} {row['buffer_peak']:6d} "
                  f"{row['records_sent'] / row['cycles']:.3f}")
        print()

    print(f"{arguments.descriptors} descriptors per case, seed {arguments.seed}, "
          f"credit delay {arguments.credit_delay}")
    print("                 sizing cases                              stress cases")
    print("banks depth  offered   late worst drops queue buffer    late worst drops queue buffer")
    for num_banks, depth in cells:
        sizing = summarize(results, num_banks, depth, True)
        stress = summarize(results, num_banks, depth, False)
        line = (f"{num_banks:5d} {depth:5d} {sizing['offered']:8d} {sizing['late']:6d} {sizing['late_worst']:5d} "
                f"{sizing['drops']:5d} {sizing['queue_peak']:5d} {sizing['buffer_peak']:6d}")
        if stress:
            line += (f" {stress['late']:7d} {stress['late_worst']:5d} {stress['drops']:5d} "
                     f"{stress['queue_peak']:5d} {stress['buffer_peak']:6d}")
        print(line)
    print()

    for num_banks in arguments.banks:
        text = f"smallest depth N={num_banks}: {depth_text(smallest_depth(results, num_banks, arguments.depths))}"
        if not arguments.sizing_only:
            stress_depth = smallest_depth(results, num_banks, arguments.depths, sizing=False)
            text += f" (stress cases: {depth_text(stress_depth)})"
        print(text)

    latency = max(row["latency"] for row in results)
    print(f"stamp to head latency at most {latency} cycles, largest on-time offset "
          f"{RELEASE_DELAY - latency}")
    for ppm in (100, -100):
        descriptors_per_cycle, records_per_cycle = stream_load(ppm)
        print(f"stream load at {ppm:+d} ppm: {descriptors_per_cycle:.4f} descriptors/cycle, "
              f"{records_per_cycle:.4f} records/cycle against {STREAM_RECORDS_PER_CYCLE} "
              f"({records_per_cycle / STREAM_RECORDS_PER_CYCLE:.1%})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
