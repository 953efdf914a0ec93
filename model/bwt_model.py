# ----------------------------------------------------------------------------
# bwt_model.py: reference model of the order-4 BWT engine
# ----------------------------------------------------------------------------

import dataclasses

# ----------------------------------------------------------------------------
# Block geometry
# ----------------------------------------------------------------------------
BLOCK_BYTES  = 2048
BEAT_BYTES   = 16
BLOCK_BEATS  = 128
KEY_BYTES    = 4
BUCKETS      = 256
INDEX_BITS   = 11
COUNT_LIMIT  = 0xFFFFFFFF
BLOCKS_WRAP  = 1 << 32


# ----------------------------------------------------------------------------
# Sort by the definition
# ----------------------------------------------------------------------------
def rotation_key(block, position):
    size = len(block)
    key = 0
    for offset in range(KEY_BYTES):
        key = (key << 8) | block[(position + offset) % size]
    return key


def sort_direct(block):
    keys = [rotation_key(block, position) for position in range(len(block))]
    return sorted(range(len(block)), key=lambda position: (keys[position], position))


# ----------------------------------------------------------------------------
# Sort by four counting passes
# ----------------------------------------------------------------------------
def histogram(block):
    counts = [0] * BUCKETS
    for value in block:
        counts[value] += 1
    return counts


def bucket_starts(counts):
    starts = []
    total = 0
    for count in counts:
        starts.append(total)
        total += count
    return starts


def pass_context(pass_index):
    return KEY_BYTES - 1 - pass_index


def counting_pass(block, order_in, context, starts, lanes=2):
    """Return the output order and, for each input entry, the slot it is written to.

    Entries are taken in groups of ``lanes`` as the pointer file takes them.
    Within a group an entry whose digit repeats an earlier entry's digit takes
    the next slot of that bucket, which keeps the pass stable.
    """
    size = len(block)
    pointers = list(starts)
    order_out = [None] * size
    slots = []

    for group_start in range(0, size, lanes):
        group = order_in[group_start:group_start + lanes]
        digits = [block[(position + context) % size] for position in group]

        # slots from the pointers at the start of the cycle
        group_slots = []
        for lane, digit in enumerate(digits):
            earlier_same = digits[:lane].count(digit)
            group_slots.append(pointers[digit] + earlier_same)

        # pointer writes at the end of the cycle
        for digit in set(digits):
            pointers[digit] += digits.count(digit)

        for position, slot in zip(group, group_slots):
            order_out[slot] = position
        slots.extend(group_slots)

    return order_out, slots


def radix_passes(block, lanes=2):
    """Return the input order and slots of each of the four passes, and the final order."""
    starts = bucket_starts(histogram(block))
    order = list(range(len(block)))
    passes = []
    for pass_index in range(KEY_BYTES):
        order_out, slots = counting_pass(block, order, pass_context(pass_index), starts, lanes)
        passes.append((order, slots))
        order = order_out
    return passes, order


def sort_radix(block, lanes=2):
    return radix_passes(block, lanes)[1]


# ----------------------------------------------------------------------------
# Last column and primary index
# ----------------------------------------------------------------------------
def last_column(block, order):
    size = len(block)
    column = bytes(block[(position - 1) % size] for position in order)
    return column, order.index(0)


def transform(block, method="radix", lanes=2):
    if len(block) != BLOCK_BYTES:
        raise ValueError(f"block of {len(block)} bytes, expected {BLOCK_BYTES}")
    if method == "direct":
        order = sort_direct(block)
    elif method == "radix":
        order = sort_radix(block, lanes)
    else:
        raise ValueError(f"unknown sort method {method}")
    return last_column(block, order)


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------
def beats_from_bytes(data):
    if len(data) % BEAT_BYTES:
        raise ValueError("data is not a whole number of beats")
    return [int.from_bytes(data[start:start + BEAT_BYTES], "little")
            for start in range(0, len(data), BEAT_BYTES)]


def bytes_from_beats(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def output_beats(column):
    return [column[2 * m] | (column[2 * m + 1] << 8) for m in range(len(column) // 2)]


def column_from_output_beats(words):
    return bytes(byte for word in words for byte in (word & 0xFF, word >> 8))


def block_stream(block):
    beats = beats_from_bytes(block)
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


# ----------------------------------------------------------------------------
# Ingest framing
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class FrameCounts:
    short_count: int = 0
    long_count: int = 0
    blocks_in: int = 0
    short_block: bool = False
    long_block: bool = False


def frame_blocks(stream):
    """Split a stream of (beat, last) into closed blocks.

    Returns the blocks, the error counts and the number of beats of a block
    that the stream leaves open at its end (not closed, so not emitted).
    """
    blocks = []
    counts = FrameCounts()
    beats = []
    dropping = False

    for beat, last in stream:
        if dropping:
            dropping = not last
            continue

        beats.append(beat)
        if not last and len(beats) < BLOCK_BEATS:
            continue

        # early tlast: pad with zero beats
        if len(beats) < BLOCK_BEATS:
            beats.extend([0] * (BLOCK_BEATS - len(beats)))
            counts.short_block = True
            counts.short_count = min(counts.short_count + 1, COUNT_LIMIT)

        # beat 127 without tlast: drop through the next tlast
        elif not last:
            dropping = True
            counts.long_block = True
            counts.long_count = min(counts.long_count + 1, COUNT_LIMIT)

        blocks.append(bytes_from_beats(beats))
        counts.blocks_in = (counts.blocks_in + 1) % BLOCKS_WRAP
        beats = []

    return blocks, counts, len(beats)


def stream_model(stream, method="radix", lanes=2):
    """Return the (last column, primary index) of every closed block and the error counts."""
    blocks, counts, _ = frame_blocks(stream)
    return [transform(block, method, lanes) for block in blocks], counts


# ----------------------------------------------------------------------------
# Memory files
# ----------------------------------------------------------------------------
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.extend(int(word, 16) for word in text.split())
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_stream(beats_path, last_path):
    beats = read_hex(beats_path)
    lasts = read_hex(last_path)
    if len(beats) != len(lasts):
        raise ValueError(f"{beats_path} has {len(beats)} beats, {last_path} has {len(lasts)} flags")
    return [(beat, bool(last)) for beat, last in zip(beats, lasts)]


# ----------------------------------------------------------------------------
# Output comparison
# ----------------------------------------------------------------------------
def compare_outputs(expected, actual, limit=8):
    """Return a list of mismatches between two lists of (last column, primary index)."""
    mismatches = []
    if len(expected) != len(actual):
        mismatches.append(f"{len(actual)} blocks, expected {len(expected)}")
    for block_index, ((column, index), (actual_column, actual_index)) in enumerate(zip(expected, actual)):
        if index != actual_index:
            mismatches.append(f"block {block_index}: primary index {actual_index}, expected {index}")
        if len(column) != len(actual_column):
            mismatches.append(f"block {block_index}: {len(actual_column)} bytes, expected {len(column)}")
        for j, (byte, actual_byte) in enumerate(zip(column, actual_column)):
            if byte != actual_byte:
                mismatches.append(f"block {block_index}: L[{j}] = {actual_byte:#04x}, expected {byte:#04x}")
            if len(mismatches) >= limit:
                return mismatches
    return mismatches
