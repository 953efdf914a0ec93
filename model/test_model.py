#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py: checks of the reference and cycle models
# ----------------------------------------------------------------------------

import argparse
import filecmp
import glob
import os
import random
import subprocess
import sys
import tempfile

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT      = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, MODEL_DIR)
sys.dont_write_bytecode = True

import bwt_cycles
import bwt_model

SIZE  = bwt_model.BLOCK_BYTES
TESTS = []
BREAK = {"mode": None}


def check(function):
    TESTS.append(function)
    return function


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def case_names():
    names = sorted(os.path.basename(path).removesuffix(".in.hex")
                   for path in glob.glob(os.path.join(CASES_DIR, "*.in.hex")))
    assert names, f"no case files in {CASES_DIR}"
    return names


def case_stream(name):
    base = os.path.join(CASES_DIR, name)
    return bwt_model.read_stream(f"{base}.in.hex", f"{base}.last.hex")


def case_blocks(name):
    blocks, _, open_beats = bwt_model.frame_blocks(case_stream(name))
    assert open_beats == 0, f"{name} leaves a block open"
    return blocks


def random_blocks():
    generator = random.Random(20480)
    blocks = []
    for alphabet in (1, 2, 3, 4, 16, 256):
        for _ in range(4):
            symbols = [generator.getrandbits(8) for _ in range(alphabet)]
            blocks.append(bytes(symbols[generator.getrandbits(16) % alphabet] for _ in range(SIZE)))
    for _ in range(6):
        data = bytearray()
        while len(data) < SIZE:
            data += bytes([generator.getrandbits(8)]) * (1 + generator.getrandbits(5))
        blocks.append(bytes(data[:SIZE]))
    return blocks


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def swap_two_bytes(column):
    data = bytearray(column)
    j = next(j for j in range(len(data) - 1) if data[j] != data[j + 1])
    data[j], data[j + 1] = data[j + 1], data[j]
    return bytes(data)


def expected_from_files(name):
    base = os.path.join(CASES_DIR, name)
    words = bwt_model.read_hex(f"{base}.out.hex")
    indexes = bwt_model.read_hex(f"{base}.index.hex")
    counts = bwt_model.read_hex(f"{base}.counts.hex")
    assert len(words) == len(indexes) * 1024, f"{name}: {len(words)} output beats for {len(indexes)} blocks"
    columns = [bwt_model.column_from_output_beats(words[1024 * k:1024 * (k + 1)]) for k in range(len(indexes))]
    return list(zip(columns, indexes)), counts


def scatter_problems(result, size=SIZE):
    problems = []
    if result.max_occupancy > bwt_cycles.ISSUE_WINDOW:
        problems.append(f"window held {result.max_occupancy} entries")
    landing = result.max_issue_delay + bwt_cycles.LANDING_AFTER_ISSUE
    if landing > bwt_cycles.LANDING_BOUND:
        problems.append(f"a write lands {landing} cycles after its update")
    if sorted(result.addresses) != list(range(size)):
        problems.append("addresses not written exactly once")
    return problems


# ----------------------------------------------------------------------------
# Sort
# ----------------------------------------------------------------------------
@check
def hand_worked_blocks():
    column, index = bwt_model.transform(bytes([0x41]) * SIZE, "direct")
    assert column == bytes([0x41]) * SIZE and index == 0

    # bytes 0 to 255 repeated: key v is held by positions v, v + 256, ...
    block = bytes(j % 256 for j in range(SIZE))
    expected = bytes((j // 8 - 1) % 256 for j in range(SIZE))
    assert bwt_model.transform(block, "direct") == (expected, 0)

    # two alternating bytes: even positions first
    block = bytes((0x55, 0xAA)) * (SIZE // 2)
    expected = bytes([0xAA]) * (SIZE // 2) + bytes([0x55]) * (SIZE // 2)
    assert bwt_model.transform(block, "direct") == (expected, 0)


@check
def radix_matches_direct_on_cases():
    for name in case_names():
        for block in case_blocks(name):
            direct = bwt_model.transform(block, "direct")
            for lanes in (1, 2):
                mismatches = bwt_model.compare_outputs([direct], [bwt_model.transform(block, "radix", lanes)])
                assert not mismatches, f"{name}, lanes {lanes}: {mismatches[0]}"


@check
def radix_matches_direct_on_random_blocks():
    for number, block in enumerate(random_blocks()):
        direct = bwt_model.transform(block, "direct")
        for lanes in (1, 2):
            mismatches = bwt_model.compare_outputs([direct], [bwt_model.transform(block, "radix", lanes)])
            assert not mismatches, f"random block {number}, lanes {lanes}: {mismatches[0]}"


@check
def expected_files_match_model():
    for name in case_names():
        expected, counts = expected_from_files(name)
        if BREAK["mode"] == "swap" and name == case_names()[0]:
            column, index = expected[0]
            expected[0] = (swap_two_bytes(column), index)
        outputs, model_counts = bwt_model.stream_model(case_stream(name))
        mismatches = bwt_model.compare_outputs(expected, outputs)
        assert not mismatches, f"{name}: {mismatches[0]}"
        model_figures = [model_counts.blocks_in, model_counts.short_count, model_counts.long_count]
        assert counts == model_figures, f"{name}: counts {counts}, model {model_figures}"


@check
def case_files_are_current():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, os.path.join(CASES_DIR, "make_cases.py"), "--out", directory], check=True)
        generated = sorted(os.listdir(directory))
        missing = [name for name in generated if not os.path.isfile(os.path.join(CASES_DIR, name))]
        assert not missing, f"case files missing: {missing}"
        _, differing, errors = filecmp.cmpfiles(directory, CASES_DIR, generated, shallow=False)
        assert not differing and not errors, f"stale case files: {differing + errors}"


@check
def checker_detects_swapped_byte():
    block = case_blocks(case_names()[0])[0]
    column, index = bwt_model.transform(block)
    assert bwt_model.compare_outputs([(column, index)], [(swap_two_bytes(column), index)])
    assert bwt_model.compare_outputs([(column, index)], [(column, index ^ 1)])
    assert bwt_model.compare_outputs([(column, index)], [])


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------
def beats(first, count):
    return [(first + k) | 1 << 120 for k in range(count)]


def flagged(values, last_at=None):
    return [(value, k == last_at) for k, value in enumerate(values)]


@check
def framing_normal_block():
    stream = flagged(beats(1, 128), 127)
    blocks, counts, open_beats = bwt_model.frame_blocks(stream)
    assert blocks == [bwt_model.bytes_from_beats(beats(1, 128))] and open_beats == 0
    assert (counts.blocks_in, counts.short_count, counts.long_count) == (1, 0, 0)
    assert not counts.short_block and not counts.long_block


@check
def framing_early_tlast():
    for last_beat in (0, 40, 126):
        stream = flagged(beats(1, last_beat + 1), last_beat) + flagged(beats(500, 128), 127)
        blocks, counts, _ = bwt_model.frame_blocks(stream)
        padded = beats(1, last_beat + 1) + [0] * (127 - last_beat)
        assert blocks == [bwt_model.bytes_from_beats(padded), bwt_model.bytes_from_beats(beats(500, 128))]
        assert (counts.blocks_in, counts.short_count, counts.long_count) == (2, 1, 0)
        assert counts.short_block and not counts.long_block


@check
def framing_late_tlast():
    for dropped in (1, 3, 200):
        stream = flagged(beats(1, 128)) + flagged(beats(300, dropped), dropped - 1) + flagged(beats(900, 128), 127)
        blocks, counts, _ = bwt_model.frame_blocks(stream)
        assert blocks == [bwt_model.bytes_from_beats(beats(1, 128)), bwt_model.bytes_from_beats(beats(900, 128))]
        assert (counts.blocks_in, counts.short_count, counts.long_count) == (2, 0, 1)
        assert counts.long_block and not counts.short_block


@check
def framing_late_blocks_in_a_row():
    # 384 beats with one tlast: block, dropped beats, then an early tlast block
    stream = flagged(beats(1, 384), 300)
    blocks, counts, open_beats = bwt_model.frame_blocks(stream)
    assert blocks[0] == bwt_model.bytes_from_beats(beats(1, 128))
    assert len(blocks) == 1 and open_beats == 83
    assert (counts.blocks_in, counts.short_count, counts.long_count) == (1, 0, 1)

    stream = flagged(beats(1, 128)) + flagged(beats(129, 1), 0) + flagged(beats(130, 128)) + flagged(beats(258, 2), 1)
    blocks, counts, _ = bwt_model.frame_blocks(stream)
    assert len(blocks) == 2 and counts.long_count == 2 and counts.blocks_in == 2


@check
def framing_open_block_at_end():
    blocks, counts, open_beats = bwt_model.frame_blocks(flagged(beats(1, 60)))
    assert blocks == [] and open_beats == 60 and counts.blocks_in == 0
    outputs, _ = bwt_model.stream_model(flagged(beats(1, 60)))
    assert outputs == []


@check
def stream_model_on_padded_block():
    block = bytes(range(256)) * 2 + bytes(SIZE - 512)
    stream = flagged(bwt_model.beats_from_bytes(block[:512]), 31)
    outputs, counts = bwt_model.stream_model(stream)
    assert outputs == [bwt_model.transform(block, "direct")]
    assert counts.short_count == 1


# ----------------------------------------------------------------------------
# Banks and scatter
# ----------------------------------------------------------------------------
@check
def bank_map_pairs_and_lanes():
    for bank in (bwt_cycles.bank_folded, bwt_cycles.bank_plain):
        for m in range(SIZE // 2):
            assert bank(2 * m) ^ bank(2 * m + 1) == 1, f"pair {m} in banks {bank(2 * m)}, {bank(2 * m + 1)}"
        for word_lane in range(SIZE // 4):
            banks = {bank(4 * word_lane + low) for low in range(4)}
            assert banks == {0, 1, 2, 3}, f"word and lane {word_lane} share a bank"
    for a in range(SIZE):
        fold = bits(a, 1, 0) ^ bits(a, 3, 2) ^ bits(a, 5, 4) ^ bits(a, 7, 6) ^ bits(a, 9, 8) ^ bits(a, 10, 10)
        assert bwt_cycles.bank_folded(a) == fold, f"entry {a} in bank {bwt_cycles.bank_folded(a)}, expected {fold}"
    spots = (0, 4, 8, 12, 16, 64, 256, 512, 768, 1024, 1028)
    assert [bwt_cycles.bank_folded(a) for a in spots] == [0, 1, 2, 3, 1, 1, 1, 2, 3, 1, 0]


@check
def scatter_window_bounds():
    blocks = [block for name in case_names() for block in case_blocks(name)] + random_blocks()[::4]
    for number, block in enumerate(blocks):
        for lanes in (1, 2):
            for bank in (bwt_cycles.bank_folded, bwt_cycles.bank_plain):
                for pass_index, result in enumerate(bwt_cycles.block_scatter(block, lanes, bank)):
                    problems = scatter_problems(result)
                    assert not problems, f"block {number}, lanes {lanes}, pass {pass_index}: {problems[0]}"
                    if lanes == 1:
                        assert result.stalls == 0


@check
def scatter_checker_detects_faults():
    groups = [[bank + 8 * pair, bank + 8 * pair + 4] for bank in range(4) for pair in range(4)]
    result = bwt_cycles.scatter_window(groups, bwt_cycles.bank_plain)
    assert result.stalls > 0 and not scatter_problems(result, 32)
    result.addresses[3] = result.addresses[2]
    assert scatter_problems(result, 32)
    result.max_issue_delay = 5
    assert any("lands" in problem for problem in scatter_problems(result, 32))


@check
def folded_map_removes_stride_stalls():
    block = bytes(j % 256 for j in range(SIZE))
    plain = bwt_cycles.block_scatter(block, 2, bwt_cycles.bank_plain)
    folded = bwt_cycles.block_scatter(block, 2, bwt_cycles.bank_folded)
    assert plain[0].stalls > 900, f"plain map, {plain[0].stalls} stalls"
    assert [result.stalls for result in folded] == [0, 0, 0, 0]


@check
def stall_free_period_figures():
    assert bwt_cycles.stall_free_period(2) == 1244
    assert bwt_cycles.stall_free_period(1) == 2268
    assert bwt_cycles.block_period(bytes([0x41]) * SIZE) == ([0, 0, 0, 0], 1244)
    stalls, period = bwt_cycles.block_period(bytes(j % 256 for j in range(SIZE)), 2, bwt_cycles.bank_plain)
    assert period == 1244 + max(stalls)

    # data always waiting: the frame takes a beat every 8 cycles and the passes set the period
    assert bwt_cycles.steady_period(1244, 1) == 1244
    assert bwt_cycles.ingest_periods([0], 1) == [127 * 8 + bwt_cycles.close_cycles()]

    # a slow source sets the period to its own beat rate once the buffer is empty
    assert bwt_cycles.steady_period(1244, 20) == 128 * 20


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the reference and cycle models.")
    parser.add_argument("--break", dest="break_mode", choices=("swap",),
                        help="swap two bytes of one expected output, so that its check must fail")
    arguments = parser.parse_args()
    BREAK["mode"] = arguments.break_mode

    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"pass {test.__name__}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
