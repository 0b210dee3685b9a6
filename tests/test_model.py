#!/usr/bin/env python3
# Knifefish-LBS reference model checks

import os
import sys

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from knifefish_model import (  # noqa: E402
    ERROR,
    OKAY,
    PART_BIN_LIMIT,
    PART_CUT,
    PART_HIST_CTRL,
    PART_HIST_DROPPED0,
    PART_RATE,
    PART_RATE_GATE,
    STRIPS,
    TOP_CAL_CTRL,
    TOP_HIST_CTRL,
    TOP_L1_LATENCY,
    KnifefishModel,
    calibrate_channel,
    cluster_cut,
    in_window,
)

CASES = []


def case(function):
    CASES.append(function)
    return function


def run(model, crossings, hits=None, l1a=(), events_done=None, spacing=3, first_cycle=0):
    """Drive `crossings` strobes. hits maps crossing -> {strip: phase}."""
    hits = hits or {}
    frames = []
    for index in range(crossings):
        flags = [0] * STRIPS
        phases = [0] * STRIPS
        for strip, phase in hits.get(index, {}).items():
            flags[strip] = 1
            phases[strip] = phase
        done = events_done(index) if callable(events_done) else events_done
        frame = model.strobe(first_cycle + spacing * index, flags, phases, l1a=index in l1a, events_done=done)
        frames.append(frame)
    return frames


def strips_set(frame):
    return [strip for strip in range(STRIPS) if frame.bits[strip]]


def bits_for(strips):
    bits = [0] * STRIPS
    for strip in strips:
        bits[strip] = 1
    return bits


def kept(hit_strips, cuts):
    result = cluster_cut(bits_for(hit_strips), cuts)
    return [strip for strip in range(STRIPS) if result[strip]]


# Check latency
@case
def carried_hit_latency_d0():
    model = KnifefishModel()
    model.set_strip(7, offset=20)
    run(model, 4, hits={0: {7: 15}})
    return model.hit_latency(7, 0), 12


@case
def carried_hit_latency_dmax():
    model = KnifefishModel()
    model.set_strip(7, offset=20, delay=31)
    run(model, 40, hits={0: {7: 15}})
    return model.hit_latency(7, 0), 12 + 3 * 31


@case
def own_hit_latency_d0():
    model = KnifefishModel()
    model.set_strip(7, offset=20)
    run(model, 4, hits={0: {7: 11}})
    return model.hit_latency(7, 0), 9


@case
def carry_starts_at_sum_32():
    model = KnifefishModel()
    model.set_strip(7, offset=17)
    model.set_strip(8, offset=16)
    frames = run(model, 2, hits={0: {7: 15, 8: 15}})
    return [(frame.bits[7], frame.bits[8]) for frame in frames], [(0, 1), (1, 0)]


@case
def carried_hit_joins_next_frame():
    model = KnifefishModel()
    model.set_strip(7, offset=20)
    frames = run(model, 3, hits={0: {7: 15}})
    return [frame.bits[7] for frame in frames], [0, 1, 0]


@case
def beat_cycles_and_data():
    model = KnifefishModel()
    frames = run(model, 2, hits={1: {0: 3, 33: 3, 95: 3}}, first_cycle=100)
    return frames[1].beats, [(110, 1), (111, 2), (112, 1 << 31)]


# Check the cut at partition and chip edges
@case
def cut_run_of_three_across_partitions_0_1():
    return kept([22, 23, 24], [2] * 4), []


@case
def cut_pair_across_partitions_0_1_at_c2():
    return kept([23, 24], [2] * 4), [23, 24]


@case
def cut_pair_across_partitions_0_1_at_c1():
    return kept([23, 24], [1] * 4), []


@case
def cut_run_of_three_across_partitions_1_2():
    return kept([46, 47, 48], [2] * 4), []


@case
def cut_strips_0_1_at_c2():
    return kept([0, 1], [2] * 4), [0, 1]


@case
def cut_strips_93_to_95_at_c2():
    return kept([93, 94, 95], [2] * 4), []


@case
def cut_strips_94_95_at_c1():
    return kept([94, 95], [1] * 4), []


@case
def cut_per_partition_setting():
    return kept([23, 24], [0, 1, 0, 0]), [23]


@case
def cut_through_model_frame():
    model = KnifefishModel()
    model.write_broadcast(PART_CUT, 2)
    frames = run(model, 1, hits={0: {22: 0, 23: 0, 24: 0, 40: 0, 41: 0, 95: 0}})
    return strips_set(frames[0]), [40, 41, 95]


# Check calibration and the window
@case
def calibration_tie_to_lowest_start():
    bins = [0] * 32
    bins[5] = 5
    bins[20] = 5
    return calibrate_channel(bins, 1), (5, False)


@case
def calibration_wraps_around():
    bins = [0] * 32
    for phase in (30, 31, 0, 1):
        bins[phase] = 1
    return calibrate_channel(bins, 4), (30, False)


@case
def calibration_wrapped_tie():
    bins = [0] * 32
    for phase in (30, 31, 0, 1):
        bins[phase] = 1
    return calibrate_channel(bins, 2), (0, False)


@case
def calibration_no_hits():
    return calibrate_channel([0] * 32, 4), (0, True)


@case
def calibration_full_width():
    bins = [phase * 3 % 7 for phase in range(32)]
    return calibrate_channel(bins, 32), (0, False)


@case
def calibration_raw_phase_with_offset():
    model = KnifefishModel()
    model.set_strip(30, offset=8)
    model.write_top(TOP_HIST_CTRL, 1)
    run(model, 8, hits={index: {30: 10 + index % 4} for index in range(8)})
    model.finish()
    model.write_top(TOP_HIST_CTRL, 0)
    response = model.write_top(TOP_CAL_CTRL, 0x100 | 4)
    return (response, model.cal_results[30]), (OKAY, (10, False))


@case
def window_on_raw_phase_with_offset():
    model = KnifefishModel()
    model.set_strip(30, offset=8, win_start=10, win_width_m1=3)
    phases = [9, 10, 11, 12, 13, 14]
    frames = run(model, len(phases), hits={index: {30: phase} for index, phase in enumerate(phases)})
    return [frame.bits[30] for frame in frames], [0, 1, 1, 1, 1, 0]


@case
def window_wraps_around():
    return [in_window(phase, 30, 3) for phase in (29, 30, 31, 0, 1, 2)], [False, True, True, True, True, False]


# Check level-1 readout
@case
def l1_latency_from_frame_crossing_mixed_delay():
    model = KnifefishModel()
    model.set_strip(40, delay=10)
    model.write_top(TOP_L1_LATENCY, 100)
    run(model, 301, hits={190: {40: 0}, 200: {5: 0, 40: 0}}, l1a={300})
    event = model.events[0]
    payload = 1 << 5 | 1 << 40
    ring_word = payload | 200 << 96 | 1 << 108 | 1 << 113
    expected = [0xA000, 200] + [(ring_word >> (16 * index)) & 0xFFFF for index in range(8)]
    return event.words, expected


@case
def l1_not_written_after_reset_l4():
    model = KnifefishModel()
    run(model, 10, hits={3: {1: 0}})
    model.reset()
    run(model, 5, hits={0: {2: 0}}, l1a={0, 1, 2, 3, 4})
    flags = [event.not_written for event in model.events]
    crossings = [event.crossing for event in model.events]
    payload = model.events[4].words[2]
    return (flags, crossings, payload), ([True, True, True, True, False], [4092, 4093, 4094, 4095, 0], 1 << 2)


@case
def l1_not_written_edge_l500():
    model = KnifefishModel()
    model.write_top(TOP_L1_LATENCY, 500)
    run(model, 501, l1a={499, 500})
    return [event.not_written for event in model.events], [True, False]


@case
def l1_latency_out_of_range():
    model = KnifefishModel()
    responses = [model.write_top(TOP_L1_LATENCY, value) for value in (3, 501, 4, 500)]
    return (responses, model.l1_latency), ([ERROR, ERROR, OKAY, OKAY], 500)


@case
def fifo_full_drops_and_flags():
    model = KnifefishModel()
    run(model, 13, l1a=set(range(4, 13)), events_done=0)
    run(model, 1, l1a={0}, events_done=8, first_cycle=39)
    last = model.events[-1]
    return (len(model.events), model.daq_dropped, last.number, last.words[0]), (9, 1, 8, 0xA000 | 1 << 10 | 8)


@case
def fifo_entry_freed_on_same_edge():
    model = KnifefishModel()
    run(model, 13, l1a=set(range(4, 12)), events_done=0)
    run(model, 1, l1a={0}, events_done=1, first_cycle=39)
    return (len(model.events), model.daq_dropped, model.events[-1].dropped_before), (9, 0, False)


@case
def event_numbers_and_header():
    model = KnifefishModel()
    run(model, 8, l1a={5, 6, 7})
    return [event.words[0] for event in model.events], [0xA000, 0xA001, 0xA002]


# Check the histograms and access rules
@case
def histogram_round_robin_and_drops():
    model = KnifefishModel()
    model.write_top(TOP_HIST_CTRL, 1)
    run(model, 4, hits={index: {strip: strip for strip in range(12)} for index in range(4)})
    model.finish()
    counts = [model.bins(strip)[strip] for strip in range(12)]
    dropped = model.read_partition(0, PART_HIST_DROPPED0)
    return (counts, dropped), ([2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1], (OKAY, 27))


@case
def clear_keeps_drop_counts():
    model = KnifefishModel()
    model.write_top(TOP_HIST_CTRL, 1)
    run(model, 2, hits={0: {strip: 0 for strip in range(12)}})
    model.write_top(TOP_HIST_CTRL, 2)
    return (model.halves[0].dropped, sum(model.bins(0)), model.halves[0].overflow), (9, 0, False)


@case
def histogram_same_bin_across_crossings():
    model = KnifefishModel()
    model.write_top(TOP_HIST_CTRL, 1)
    run(model, 2, hits={0: {3: 1, 4: 2, 5: 17}, 1: {5: 17}})
    model.finish()
    model.write_top(TOP_HIST_CTRL, 0)
    return model.read_partition(0, 177), (OKAY, 2)


@case
def histogram_overflow_stops_half():
    model = KnifefishModel()
    model.set_bin(0, 0, (1 << 31) - 1)
    model.write_top(TOP_HIST_CTRL, 1)
    run(model, 3, hits={index: {0: 0, 1: 4} for index in range(3)})
    model.finish()
    half = model.halves[0]
    return (model.bins(0)[0], model.bins(1)[4], half.overflow, half.dropped), ((1 << 31) + 1, 1, True, 0)


@case
def histogram_workload_six_per_crossing():
    model = KnifefishModel()
    model.write_top(TOP_HIST_CTRL, 1)
    crossings = 48
    run(model, crossings + 1, hits={index: {strip: 0 for strip in range(STRIPS)} for index in range(crossings)})
    counts = [sum(sum(model.bins(strip)) for strip in range(24 * p, 24 * p + 24)) for p in range(4)]
    return [count / crossings for count in counts], [6.0] * 4


@case
def bin_read_refused_while_running():
    model = KnifefishModel()
    model.write_top(TOP_HIST_CTRL, 1)
    responses = [model.read_partition(1, 0)[0], model.write_top(TOP_CAL_CTRL, 0x104), model.write_partition(0, 5, 1)]
    return responses, [ERROR, ERROR, ERROR]


@case
def partition_run_blocks_calibration():
    model = KnifefishModel()
    model.write_partition(2, PART_HIST_CTRL, 1)
    return (model.write_top(TOP_CAL_CTRL, 0x104), model.read_partition(0, PART_BIN_LIMIT - 1)[0]), (ERROR, ERROR)


# Check strobes and rates
@case
def strobe_errors_and_gaps():
    model = KnifefishModel()
    cycles = [0, 2, 3, 4, 9]
    frames = [model.strobe(cycle, [0] * STRIPS, [0] * STRIPS) for cycle in cycles]
    accepted = [frame.crossing for frame in frames if frame is not None]
    return (accepted, model.bx_errors), ([0, 1, 2], 2)


@case
def long_strobe_gap_serves_more():
    model = KnifefishModel()
    model.write_top(TOP_HIST_CTRL, 1)
    flags = [1] * 12 + [0] * (STRIPS - 12)
    model.strobe(0, flags, [0] * STRIPS)
    model.strobe(5, [0] * STRIPS, [0] * STRIPS)
    return model.halves[0].dropped, 7


@case
def rate_gate_of_four_crossings():
    model = KnifefishModel()
    model.write_partition(0, PART_RATE_GATE, 2)
    run(model, 4, hits={0: {0: 0}, 1: {0: 0}, 3: {0: 0}})
    first = model.read_partition(0, PART_RATE)[1]
    run(model, 4, hits={0: {1: 0}}, first_cycle=12)
    second = (model.read_partition(0, PART_RATE)[1], model.read_partition(0, PART_RATE + 1)[1])
    return (first, second), (3, (0, 1))


@case
def rate_gate_change_keeps_alignment():
    model = KnifefishModel()
    run(model, 5, hits={index: {0: 0} for index in range(5)})
    model.write_partition(0, PART_RATE_GATE, 2)
    run(model, 3, hits={index: {0: 0} for index in range(3)}, first_cycle=15)
    return model.read_partition(0, PART_RATE), (OKAY, 8)


# Check the strip mask
@case
def mask_removes_hits_in_the_delay_line():
    model = KnifefishModel()
    model.set_strip(7, delay=4)
    hits = {index: {7: 3} for index in range(40)}
    frames = run(model, 21, hits=hits)
    model.set_strip(7, mask=True)
    frames += run(model, 10, hits={index - 21: flags for index, flags in hits.items() if index >= 21},
                  first_cycle=3 * 21)
    return [frame.bits[7] for frame in frames[16:26]], [1, 1, 1, 1, 1, 0, 0, 0, 0, 0]


@case
def mask_clear_delivers_hits_made_while_masked():
    model = KnifefishModel()
    model.set_strip(7, delay=4, mask=True)
    frames = run(model, 31, hits={27: {7: 3}, 29: {7: 3}})
    model.set_strip(7, mask=False)
    frames += run(model, 6, first_cycle=3 * 31)
    return [frame.bits[7] for frame in frames[29:37]], [0, 0, 1, 0, 1, 0, 0, 0]


@case
def mask_removes_a_carried_hit():
    model = KnifefishModel()
    model.set_strip(7, offset=20, delay=4)
    frames = run(model, 21, hits={16: {7: 15}})
    model.set_strip(7, mask=True)
    frames += run(model, 4, first_cycle=3 * 21)
    return [frame.bits[7] for frame in frames[19:25]], [0, 0, 0, 0, 0, 0]


@case
def masked_strip_ends_a_cluster_across_partitions():
    model = KnifefishModel()
    model.write_broadcast(PART_CUT, 2)
    model.set_strip(23, mask=True)
    frames = run(model, 2, hits={1: {22: 0, 23: 0, 24: 0}})
    return strips_set(frames[1]), [22, 24]


@case
def masked_strip_keeps_counting():
    model = KnifefishModel()
    model.set_strip(30, mask=True)
    model.write_top(TOP_HIST_CTRL, 1)
    frames = run(model, 8, hits={index: {30: 9} for index in range(8)})
    model.finish()
    return (sum(frame.bits[30] for frame in frames), model.bins(30)[9]), (0, 8)


@case
def mask_reads_back_in_bit_15():
    model = KnifefishModel()
    model.write_partition(1, 0x307, 0xFFFFFFFF)
    return model.read_partition(1, 0x307), (OKAY, 0x001FFFFF)


@case
def main_reset_clears_mask():
    model = KnifefishModel()
    model.write_broadcast(0x305, 0x8000 | 0x7C00)
    masked = [model.strips[strip].mask for strip in (5, 29, 53, 77)]
    model.reset()
    return (masked, model.strips[5].mask), ([True] * 4, False)


def run_case(function, expected_override=None):
    name = function.__name__
    try:
        got, expected = function()
    except Exception as error:  # a case that cannot run fails
        print(f"FAIL {name}: {type(error).__name__}: {error}")
        return False
    if expected_override is not None:
        expected = expected_override
    if got == expected:
        print(f"PASS {name}")
        return True
    print(f"FAIL {name}: got {got}, expected {expected}")
    return False


def self_test():
    print("Self-test: carried hit latency against a wrong expected value of 11 cycles")
    passed = run_case(carried_hit_latency_d0, expected_override=11)
    if passed:
        print("Self-test failed: the wrong value was accepted")
        return 1
    print("Self-test passed: the wrong value was reported as a failure")
    return 0


def main():
    if "--self-test" in sys.argv[1:]:
        return self_test()

    print(f"Running {len(CASES)} model checks")
    passed = 0
    failed = 0
    for function in CASES:
        if run_case(function):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
