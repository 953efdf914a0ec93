#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bwt_cycles.py: block period and scatter stall model
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import glob
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bwt_model

# ----------------------------------------------------------------------------
# Period constants (cycles)
# ----------------------------------------------------------------------------
WINDOW_CYCLES       = 200
PIPELINE_DEPTH      = 5     # order read, order hold, copy read, copy hold, pointer read
SCATTER_DRAIN       = 7
LINK_LATENCY        = 2     # station, destination input flop
DONE_DECODE         = 1
ROUND_TRIP          = 6     # done flop, station, top record, step flop, station, input flop
ISSUE_WINDOW        = 4
LANDING_BOUND       = 7
LANDING_AFTER_ISSUE = 3     # output flop, station, destination input flop

INGEST_BEAT_CYCLES  = 8
INGEST_BUFFER_BEATS = 24
HISTOGRAM_TAIL      = 8     # two bytes a cycle of the last beat
PREFIX_CYCLES       = 128   # two buckets a cycle
STEADY_BLOCKS       = 8
TARGET_CYCLES       = 2600  # divided by LANES


# ----------------------------------------------------------------------------
# Order buffer bank maps
# ----------------------------------------------------------------------------
def bank_folded(address):
    bank = 0
    for shift in (0, 2, 4, 6, 8):
        bank ^= (address >> shift) & 3
    return bank ^ ((address >> 10) & 1)


def bank_plain(address):
    return address & 3


BANK_MAPS = {"folded": bank_folded, "plain": bank_plain}


# ----------------------------------------------------------------------------
# Stall-free period
# ----------------------------------------------------------------------------
def sort_cycles(lanes):
    return bwt_model.BLOCK_BYTES // lanes


def stall_free_period(lanes=2):
    last_read = WINDOW_CYCLES + sort_cycles(lanes) - 1
    done_arrives = last_read + PIPELINE_DEPTH + SCATTER_DRAIN + LINK_LATENCY
    return done_arrives + DONE_DECODE + ROUND_TRIP


def close_cycles():
    return HISTOGRAM_TAIL + PREFIX_CYCLES + LINK_LATENCY + DONE_DECODE + ROUND_TRIP


def ingest_periods(pass_periods, beat_interval=1):
    """Return the period of each block with the source offering a beat every beat_interval cycles.

    The source holds an offered beat while the ingest buffer is full and offers
    the next one beat_interval cycles after a beat is taken into the buffer. The
    frame takes one beat every INGEST_BEAT_CYCLES at most, 128 in a period.
    """
    buffered = 0
    offer = 0
    start = 0
    periods = []

    for pass_period in pass_periods:
        taken = 0
        next_take = start
        end = None
        cycle = start
        while end is None or cycle < end:
            if cycle >= offer and buffered < INGEST_BUFFER_BEATS:
                buffered += 1
                offer = cycle + beat_interval
            if taken < bwt_model.BLOCK_BEATS and buffered and cycle >= next_take:
                buffered -= 1
                taken += 1
                next_take = cycle + INGEST_BEAT_CYCLES
                if taken == bwt_model.BLOCK_BEATS:
                    end = max(start + pass_period, cycle + close_cycles())
            cycle += 1
        periods.append(end - start)
        start = end

    return periods


def steady_period(pass_period, beat_interval=1):
    return ingest_periods([pass_period] * STEADY_BLOCKS, beat_interval)[-1]


# ----------------------------------------------------------------------------
# Scatter issue window
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class ScatterResult:
    stalls: int
    cycles: int
    max_occupancy: int
    max_issue_delay: int
    addresses: list


def scatter_window(slot_groups, bank):
    """Run the issue window over the committed groups of one pass.

    A group commits at the end of a cycle and its entries join the window in
    lane order. Each cycle issues the oldest entry of every bank. The update
    stage is held in a cycle whose issue would leave too little room for the
    group, which with two lanes is a window that starts full with all four
    entries in one bank. No entry is then placed beyond the
    last position.
    """
    lanes = max(len(group) for group in slot_groups)
    window = []
    issued = []
    stalls = 0
    max_occupancy = 0
    max_issue_delay = 0
    cycle = 0
    next_group = 0

    while next_group < len(slot_groups) or window:
        banks = {bank(address) for address, _ in window}
        hold = len(window) - len(banks) + lanes > ISSUE_WINDOW

        # issue: the oldest entry of every bank
        kept = []
        seen = set()
        for address, commit_cycle in window:
            if bank(address) in seen:
                kept.append((address, commit_cycle))
                continue
            seen.add(bank(address))
            issued.append(address)
            max_issue_delay = max(max_issue_delay, cycle - commit_cycle)
        window = kept

        # update
        if next_group < len(slot_groups):
            if hold:
                stalls += 1
            else:
                window.extend((address, cycle) for address in slot_groups[next_group])
                next_group += 1
        max_occupancy = max(max_occupancy, len(window))
        cycle += 1

    return ScatterResult(stalls, cycle, max_occupancy, max_issue_delay, issued)


def pass_groups(slots, lanes):
    return [slots[start:start + lanes] for start in range(0, len(slots), lanes)]


def block_scatter(block, lanes=2, bank=bank_folded):
    passes, _ = bwt_model.radix_passes(block, lanes)
    return [scatter_window(pass_groups(slots, lanes), bank) for _, slots in passes]


def block_period(block, lanes=2, bank=bank_folded, beat_interval=1):
    results = block_scatter(block, lanes, bank)
    stalls = [result.stalls for result in results]
    return stalls, steady_period(stall_free_period(lanes) + max(stalls), beat_interval)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def case_blocks(beats_path):
    name = os.path.basename(beats_path).removesuffix(".in.hex")
    last_path = beats_path.removesuffix(".in.hex") + ".last.hex"
    blocks, _, _ = bwt_model.frame_blocks(bwt_model.read_stream(beats_path, last_path))
    if len(blocks) == 1:
        return [(name, blocks[0])]
    return [(f"{name}.{index}", block) for index, block in enumerate(blocks)]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Scatter stalls and block period of each block.")
    parser.add_argument("files", nargs="*", help="ingest beat files (NAME.in.hex beside NAME.last.hex)")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--bank", choices=sorted(BANK_MAPS), default="folded")
    parser.add_argument("--beat-interval", type=int, default=1,
                        help="cycles between ingest beats offered by the source (1: data always waiting)")
    arguments = parser.parse_args()

    files = arguments.files or sorted(glob.glob(os.path.join(root, "tests", "cases", "*.in.hex")))
    if not files:
        sys.exit("bwt_cycles: no case files")

    lanes = arguments.lanes
    bank = BANK_MAPS[arguments.bank]
    print(f"lanes {lanes}, bank map {arguments.bank}, ingest beat every {arguments.beat_interval} cycles")
    print(f"stall-free period {stall_free_period(lanes)}, "
          f"with this source {steady_period(stall_free_period(lanes), arguments.beat_interval)}, "
          f"target {TARGET_CYCLES // lanes}")
    print(f"{'block':<20} {'pass0':>6} {'pass1':>6} {'pass2':>6} {'pass3':>6} {'period':>7}")

    worst = 0
    for path in files:
        for name, block in case_blocks(path):
            stalls, period = block_period(block, lanes, bank, arguments.beat_interval)
            worst = max(worst, period)
            columns = " ".join(f"{count:>6}" for count in stalls)
            print(f"{name:<20} {columns} {period:>7}")
    print(f"worst period {worst}")


if __name__ == "__main__":
    main()
