# Reference model self-checks

import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import venc_model as model  # noqa: E402
import make_cases  # noqa: E402


def random_levels(rng, count, density):
    levels = np.zeros((count, 63), dtype=np.int64)
    mask = rng.random((count, 63)) < density
    magnitude = np.minimum(model.LEVEL_MAX, (2.0 ** rng.uniform(0, 11.5, (count, 63))).astype(np.int64))
    signs = np.where(rng.random((count, 63)) < 0.5, -1, 1)
    levels[mask] = (magnitude * signs)[mask]
    return levels


def test_protection_bits():
    expected = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2ac, (0, 1, 1): 0x2d8,
                (1, 0, 0): 0x31c, (1, 0, 1): 0x368, (1, 1, 0): 0x3b0, (1, 1, 1): 0x3c4}
    for fvh, xyz in expected.items():
        assert model.timing_xyz(*fvh) == xyz
        assert model.decode_xyz(xyz) == fvh

        # Reject every single-bit error in F, V, H and P3 to P0
        for bit in range(2, 10):
            assert model.decode_xyz(xyz ^ (1 << bit)) is None


def test_dct_against_float():
    rng = np.random.default_rng(10)
    blocks = rng.integers(0, 256, (200, 8, 8))
    blocks[:20] = rng.integers(0, 2, (20, 8, 8)) * 255
    result = model.forward_dct(blocks)

    # Same matrix in floating point, within the two roundings
    scaled = model.DCT_MATRIX / 128.0
    exact = np.einsum("vy,nyx,ux->nvu", scaled, blocks - 128.0, scaled)
    assert np.abs(result - exact).max() <= 2.5

    # Orthonormal DCT, within the matrix's own scale error
    index = np.arange(8)
    basis = np.sqrt(2 / 8) * np.cos((2 * index[None, :] + 1) * index[:, None] * np.pi / 16)
    basis[0] /= np.sqrt(2)
    reference = np.einsum("vy,nyx,ux->nvu", basis, blocks - 128.0, basis)
    assert np.abs(result - reference).max() <= 0.02 * np.abs(reference).max() + 3


def test_zigzag_order():
    jpeg = [0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
            12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
            35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
            58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63]
    assert list(model.ZIGZAG) == jpeg


def test_code_lengths_match_bits():
    rng = np.random.default_rng(11)
    for density in (0.02, 0.2, 0.9):
        levels = random_levels(rng, 300, density)
        levels[0] = 0
        levels[1, :] = 0
        levels[1, 62] = -1
        lengths = model.code_lengths(levels)
        for index in range(len(levels)):
            bits = model.block_code(-256 + index % 512, index % 4, levels[index])
            assert len(bits) == lengths[index]
            dc, block_class, decoded, end = model.decode_block(bits)
            assert (dc, block_class, end) == (-256 + index % 512, index % 4, len(bits))
            assert decoded == list(levels[index])
    assert model.code_lengths(np.zeros(63, dtype=np.int64)) == 15


def test_all_zero_candidate():
    rng = np.random.default_rng(12)
    for num_cand in (12, 16, 20):
        scanned = model.zigzag_scan(model.forward_dct(rng.integers(0, 256, (25, 8, 8))))
        classes = model.activity_class(scanned, True)
        totals = model.candidate_totals(scanned, classes, num_cand)
        assert totals[-1] == 375
        assert all(a >= b for a, b in zip(totals, totals[1:]))


def test_step_table():
    assert model.step_table(16) == [16, 22, 28, 40, 52, 72, 96, 128, 176, 224,
                                    320, 416, 576, 768, 1024]
    for num_cand in range(12, 21):
        steps = model.step_table(num_cand)
        assert len(steps) == num_cand - 1
        assert steps[0] == 16 and steps[-1] == 1024
        assert all(a < b for a, b in zip(steps, steps[1:]))
        assert max(model.reciprocal_table(num_cand)[0]) == (1 << 22) // 64


def test_selection():
    totals = [4000, 3601, 3600, 2000, 375]
    assert model.select_step(totals, 0, 5) == 2
    assert model.select_step(totals, 3, 5) == 3
    assert model.select_step(totals, 31, 5) == 4


def test_prefilter_clip():
    words = [(0x3ff << 10) | 0x3ff] * model.ACTIVE_WORDS
    luma, cb, cr = model.prefilter_line(words)
    assert luma.max() == 255 and cb.max() == 255 and cr.max() == 255
    words = [(0x3fb << 10) | 0x3fb] * model.ACTIVE_WORDS
    luma, cb, cr = model.prefilter_line(words)
    assert list(luma[:3]) == [255, 255, 255] and cb[0] == 255


def test_spill_round_trip():
    rng = np.random.default_rng(13)
    stream = make_cases.Stream()
    stream.add_field(0, make_cases.noise_picture(rng, 8))
    stream.add_field(1, make_cases.mixed_picture(rng, 1, 8))
    segments = model.encode(stream.words())
    long_blocks = sum(length > model.AREA_BITS for segment in segments for length in segment.lengths)
    assert long_blocks > 20
    for segment in segments:
        assert len(segment.data) == model.SEGMENT_BYTES
        assert model.deformat_segment(segment.data) == segment.codes
        assert model.half_fields(segment.half)[4] == segment.lengths


def test_spill_extremes():
    rng = np.random.default_rng(14)

    # One block takes nearly the whole segment
    levels = np.zeros((25, 63), dtype=np.int64)
    levels[0] = random_levels(rng, 1, 0.9)[0]
    codes = [model.block_code(5, 1, row) for row in levels]
    while sum(map(len, codes)) > model.BUDGET_BITS:
        levels[0, np.flatnonzero(levels[0])[-1]] = 0
        codes[0] = model.block_code(5, 1, levels[0])
    half = model.pack_half(codes, 1, 67, 11, 19)
    data = model.format_segment(half)
    assert model.deformat_segment(data) == codes
    assert data[2:5] == bytes([0x80 | 67, 0xb0, 19]) and data[95 + 3] == 0xb2
    assert half[126] == (1 << 31) | (67 << 24) | (11 << 20) | (19 << 15)


def scalar_segment(band, segment, class_enable, num_cand):
    """Totals and codes of one segment, computed a coefficient at a time."""
    samples = model.segment_blocks(band, segment).tolist()
    matrix = model.DCT_MATRIX.tolist()
    order = sorted(range(64), key=lambda r: (r // 8 + r % 8,
                                              r // 8 if (r // 8 + r % 8) % 2 else r % 8))
    steps = model.step_table(num_cand)
    blocks = []
    for block in samples:
        rows = [[(sum(matrix[u][x] * (block[y][x] - 128) for x in range(8)) + 64) >> 7
                 for u in range(8)] for y in range(8)]
        coefficients = [[max(-2048, min(2047, (sum(matrix[v][y] * rows[y][u] for y in range(8)) + 64) >> 7))
                         for u in range(8)] for v in range(8)]
        scanned = [coefficients[r // 8][r % 8] for r in order]
        activity = sum(abs(value) for value in scanned[1:])
        block_class = (0 if activity < 512 else 1 if activity < 2048 else 2 if activity < 8192 else 3)
        blocks.append((scanned, block_class if class_enable else 0))
    totals, codes = [], []
    for candidate in range(num_cand):
        candidate_codes = []
        for scanned, block_class in blocks:
            levels = []
            for value in scanned[1:]:
                if candidate == num_cand - 1:
                    levels.append(0)
                    continue
                reciprocal = (1 << 22) // (steps[candidate] * (4 + block_class))
                magnitude = min(2047, (abs(value) * reciprocal) >> 16)
                levels.append(-magnitude if value < 0 else magnitude)
            dc = max(-256, min(255, (scanned[0] + 2) >> 2))
            candidate_codes.append(model.block_code(dc, block_class, levels))
        totals.append(sum(map(len, candidate_codes)))
        codes.append(candidate_codes)
    return totals, codes


def test_scalar_segment():
    bands = model.form_bands(model.receive(make_cases.mixed_stream().words())[0])
    for band, segment, class_enable, num_cand in ((bands[0], 5, 1, 16), (bands[1], 8, 0, 12),
                                                  (bands[2], 0, 1, 20)):
        totals, codes = scalar_segment(band, segment, class_enable, num_cand)
        result = model.encode_segment(band, segment, 0, class_enable, num_cand)
        assert result.totals == totals
        assert result.codes == codes[result.step]


def test_block_lengths():
    bands = model.form_bands(model.receive(make_cases.mixed_stream().words())[0])
    for band, segment, class_enable, num_cand in ((bands[0], 3, 1, 12), (bands[2], 7, 0, 20)):
        result = model.encode_segment(band, segment, 0, class_enable, num_cand)
        blocks = model.segment_blocks(band, segment)
        for candidate in range(num_cand):
            lengths = model.block_lengths(blocks, candidate, class_enable, num_cand)
            assert int(lengths.sum()) == result.totals[candidate]
        assert list(model.block_lengths(blocks, result.step, class_enable, num_cand)) == result.lengths


def test_fifo_carries_active_words():
    stream = make_cases.mixed_stream()
    fifo, _ = model.receive(stream.words())
    active = [word for line in stream.lines if line["fv"][1] == 0 for word in line["active"]]
    data = [entry & 0xfffff for entry in fifo if (entry >> 20) & 3 != model.KIND_END]
    kinds = [(entry >> 20) & 3 for entry in fifo if (entry >> 20) & 3 != model.KIND_END]
    assert len(data) == len(active)
    for index, (word, expected, kind) in enumerate(zip(data, active, kinds)):
        assert word == expected, index
    assert [kind for kind in kinds if kind] == [2] + [1] * 11 + [2] + [1] * 7


def test_receiver_cases():
    for name, code_errors, losses, lines in (("mixed", 0, 0, 20), ("errors", 4, 0, 20),
                                              ("lockloss", 8, 1, 15)):
        fifo, receiver = model.receive(make_cases.CASES[name][0]().words())
        kinds = [(entry >> 20) & 3 for entry in fifo]
        assert receiver.code_errors == code_errors
        assert receiver.lock_losses == losses
        assert receiver.locked
        assert kinds.count(model.KIND_LINE) + kinds.count(model.KIND_FIELD) == lines
        assert kinds.count(model.KIND_FIELD) == 2 and kinds.count(model.KIND_END) == 2
        assert len(fifo) == lines * model.ACTIVE_WORDS + 2


def test_errors_touch_one_segment():
    mixed = model.encode(make_cases.mixed_stream().words())
    errors = model.encode(make_cases.errors_stream().words())
    differ = [(a.field_bit, a.band, a.segment) for a, b in zip(mixed, errors) if a.data != b.data]
    assert len(mixed) == len(errors) and differ == [(1, 0, 9)]


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        start = time.time()
        function()
        print(f"{name}: pass, {time.time() - start:.2f} s")
    print(f"{len(tests)} checks pass")


if __name__ == "__main__":
    main()
