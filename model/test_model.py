from pathlib import Path

import numpy as np
import pytest

import gen_cases
import spinet_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Bounds for the random convolution below, in output LSBs
CONVOLUTION_MAX_ERROR = 64
CONVOLUTION_RMS_ERROR = 1.0
CONVOLUTION_SNR_DB = 75
SPLIT_ERROR = 8                # bank LSBs


def dft_error(points, inverse=False, exponents=None, trials=20):
    rng = np.random.default_rng(points)
    worst = 0.0
    for _ in range(trials):
        line = rng.standard_normal(points) + 1j * rng.standard_normal(points)
        exact = np.fft.ifft(line) * points if inverse else np.fft.fft(line)
        got = model.fft_line_exact(line, points == 32, inverse, exponents)
        worst = max(worst, np.abs(got - exact).max())
    return worst


def random_line(rng, points, amplitude):
    return rng.integers(-amplitude, amplitude + 1, size=(points, 2))


# ROTATION TABLES

@pytest.mark.parametrize("points", [16, 32])
@pytest.mark.parametrize("inverse", [False, True])
def test_rotation_tables_give_the_dft(points, inverse):
    assert dft_error(points, inverse) < 1e-9


@pytest.mark.parametrize("points", [16, 32])
def test_every_wrong_rotation_entry_is_caught(points):
    for stage, table in model.EXPONENTS[points].items():
        for n in range(points):
            wrong = {s: t.copy() for s, t in model.EXPONENTS[points].items()}
            wrong[stage][n] = (wrong[stage][n] + 1) % 32
            assert dft_error(points, exponents=wrong, trials=2) > 1e-3, f"stage {stage} position {n}"


def test_coefficients():
    assert tuple(model.COEFFICIENTS[0]) == (131072, 0)
    assert tuple(model.COEFFICIENTS[8]) == (0, -131072)
    for e in range(32):
        re, im = model.COEFFICIENTS[e]
        assert tuple(model.COEFFICIENTS[-e % 32]) == (re, -im)
        assert abs(complex(re, im) / 2 ** 17 - np.exp(-2j * np.pi * e / 32)) < 2 ** -17


def test_trivial_rotations_are_exact():
    rng = np.random.default_rng(1)
    values = rng.integers(-model.LIMIT, model.LIMIT + 1, size=(2, 1000))
    tally = model.Tally()
    assert np.array_equal(np.stack(model.rotate(values[0], values[1], 0, tally)), values)
    assert np.array_equal(np.stack(model.rotate(values[0], values[1], 8, tally)), np.stack((values[1], -values[0])))
    assert tally.clamps == 0


# FIXED-POINT LINES

@pytest.mark.parametrize("points", [16, 32])
@pytest.mark.parametrize("inverse", [False, True])
def test_shifted_line_stays_close_to_numpy(points, inverse):
    rng = np.random.default_rng(points + inverse)
    stages = 5 if points == 32 else 4
    worst = 0.0
    for _ in range(300):
        values = random_line(rng, points, 180000)
        out, clamps = model.fft_line(values, points == 32, inverse, 0b11111)
        assert clamps == 0
        line = values[:, 0] + 1j * values[:, 1]
        exact = (np.fft.ifft(line) * points if inverse else np.fft.fft(line)) / 2 ** stages
        got = np.array(out)
        worst = max(worst, np.abs(got[:, 0] - exact.real).max(), np.abs(got[:, 1] - exact.imag).max())
    assert worst <= 3


@pytest.mark.parametrize("points", [16, 32])
def test_unshifted_line_stays_close_to_numpy(points):
    rng = np.random.default_rng(7 * points)
    for _ in range(300):
        values = random_line(rng, points, 8000)
        out, clamps = model.fft_line(values, points == 32, False, 0)
        assert clamps == 0
        exact = np.fft.fft(values[:, 0] + 1j * values[:, 1])
        got = np.array(out)
        assert np.abs(got[:, 0] - exact.real).max() <= 4
        assert np.abs(got[:, 1] - exact.imag).max() <= 4


def test_most_negative_input_clamps_and_is_never_negated():
    line = [(-262144, -262144)] * 16
    out, clamps = model.fft_line(line, False, False, 0b11110)
    assert out[0] == (-model.LIMIT, -model.LIMIT)
    assert clamps == 2 * 8
    out, clamps = model.fft_line(line, False, True, 0b11110)
    assert out[0] == (-model.LIMIT, -model.LIMIT)


def test_half_rounds_ties_to_even():
    values = list(range(-7, 8))
    assert [model.half(v) for v in values] == [-4, -3, -2, -2, -2, -1, 0, 0, 0, 1, 2, 2, 2, 3, 4]
    assert [model.half(v) for v in values] == [round(v / 2) for v in values]
    edges = np.array([-2 * model.LIMIT - 2, -2 * model.LIMIT - 1, 2 * model.LIMIT - 1, 2 * model.LIMIT])
    assert list(model.half(edges)) == [-model.LIMIT - 1, -model.LIMIT - 1, model.LIMIT - 1, model.LIMIT]


def test_half_is_unbiased():
    rng = np.random.default_rng(13)
    values = rng.integers(-4 * model.LIMIT, 4 * model.LIMIT + 1, size=1_000_000)
    error = model.half(values) - values / 2
    assert set(np.unique(error)) == {-0.5, 0.0, 0.5}
    assert abs(error.mean()) < 2e-3
    odd = values[values % 2 == 1]
    assert np.count_nonzero(model.half(odd) % 2) == 0


# SPLIT-SCALE-MERGE

def spectrum(seed, amplitude=120000):
    rng = np.random.default_rng(seed)
    return (rng.integers(-amplitude, amplitude + 1, size=(32, 32, 16)),
            rng.integers(-amplitude, amplitude + 1, size=(32, 32, 16)))


def test_split_merge_with_unit_gain_returns_the_packed_spectrum():
    re, im = spectrum(3)
    kx, ky, kz, mx, my, mz, self_mirror, _ = model.FUSED_INDEX
    tally = model.Tally()
    z1_re, z1_im, z2_re, z2_im = model.ssm_arrays(re[kz, ky, kx], im[kz, ky, kx], re[mz, my, mx], im[mz, my, mx],
                                                  np.int64(model.G_ONE), np.int64(model.G_ONE), kx, self_mirror, tally)
    assert tally.clamps == 0
    pair = ~self_mirror
    assert np.abs(z1_re - re[kz, ky, kx]).max() <= 2
    assert np.abs(z1_im - im[kz, ky, kx]).max() <= 2
    assert np.abs(z2_re[pair] - re[mz, my, mx][pair]).max() <= 2
    assert np.abs(z2_im[pair] - im[mz, my, mx][pair]).max() <= 2


def test_fused_pass_with_full_table_returns_the_packed_spectrum():
    re, im = spectrum(4)
    tally = model.Tally()
    out_re, out_im = model.fused_pass(re, im, [0xFFFFFFFF] * model.TABLE_WORDS, tally)
    assert tally.clamps == 0
    assert np.abs(out_re - re).max() <= 5
    assert np.abs(out_im - im).max() <= 5


def test_split_gives_the_real_transform():
    rng = np.random.default_rng(5)
    samples = rng.integers(-20000, 20001, size=(32, 32, 32))
    re, im = model.pack(samples)
    tally = model.Tally()
    for _, axis, inverse, bits in model.pass_shifts(0x3FFF, 0)[:3]:
        re, im = model.grid_pass(re, im, axis, inverse, bits, tally)
    kx, ky, kz, mx, my, mz, self_mirror, _ = model.FUSED_INDEX
    x1_re, x1_im, x2_re, x2_im = model.split_arrays(re[kz, ky, kx], im[kz, ky, kx], re[mz, my, mx],
                                                    im[mz, my, mx], kx, self_mirror, tally)
    assert tally.clamps == 0
    exact = np.fft.fftn(samples) * 8 / 2 ** 14
    bin1 = exact[kz, ky, kx]
    bin2 = exact[-kz % 32, -ky % 32, 16 - kx]
    assert np.abs(x1_re - bin1.real).max() <= SPLIT_ERROR
    assert np.abs(x1_im - bin1.imag).max() <= SPLIT_ERROR
    assert np.abs(x2_re - bin2.real).max() <= SPLIT_ERROR
    assert np.abs(x2_im - bin2.imag).max() <= SPLIT_ERROR
    assert np.abs(bin1).max() > 1000


def test_self_mirrored_item_writes_one_value():
    for kx in (0, 8):
        z1, z2, clamps = model.ssm_item((150000, -90000), (0, 0), 60000, 60000 if kx == 8 else 20000, kx, True)
        assert z1 == z2
        assert clamps == 0


def test_ssm_scale_clamps():
    z1, _, clamps = model.ssm_item((262143, 262143), (262143, 262143), 65535, 0, 0, False)
    assert clamps == 1
    assert z1 == (131072, 131072)


# FUSED ORDER AND BANKS

def test_fused_items_cover_every_word_once():
    items = model.fused_items()
    assert len(items) == 8196
    assert sum(model.is_self_mirrored(*item) for item in items) == 8
    seen = set()
    for item in items:
        seen.add(item)
        if not model.is_self_mirrored(*item):
            seen.add(model.mirror(*item))
    assert len(seen) == model.WORDS


def test_hash_tables():
    for table, size in ((model.HX, 16), (model.HY, 32), (model.HZ, 32)):
        for base in range(0, size, 8):
            assert sorted(table[base:base + 8]) == list(range(8))
    for table, size, difference in ((model.HX, 16, 1), (model.HY, 32, 2), (model.HZ, 32, 4)):
        for v in range(size):
            if v != -v % size:
                assert table[v] ^ table[-v % size] == difference


def test_table_address_range():
    addresses = {model.table_address(*item) for item in model.fused_items()}
    assert addresses == set(range(model.TABLE_WORDS))


# CONVOLUTION

def random_convolution(seed, table):
    rng = np.random.default_rng(seed)
    grid = rng.integers(-16000, 16001, size=(32, 32, 32))
    shifts = model.choose_shifts(grid, table)
    out, saturated, _ = model.convolve(grid, table, *shifts)
    ideal = model.reference_convolution(grid, table) * model.scale_factor(*shifts)
    return out, saturated, ideal


def test_convolution_matches_double_precision():
    table = gen_cases.random_table(np.random.default_rng(21))
    out, saturated, ideal = random_convolution(22, table)
    error = out - ideal
    assert not saturated
    assert np.abs(error).max() <= CONVOLUTION_MAX_ERROR
    assert np.sqrt(np.mean(error ** 2)) <= CONVOLUTION_RMS_ERROR
    assert 10 * np.log10(np.sum(ideal ** 2) / np.sum(error ** 2)) >= CONVOLUTION_SNR_DB
    assert abs(np.sum(out * ideal) / np.sum(ideal ** 2) - 1) < 1e-4


def test_wrong_influence_entry_is_caught():
    table = gen_cases.random_table(np.random.default_rng(21))
    wrong = table.copy()
    wrong[model.table_address(3, 2, 1)] ^= 0x8000 << 16
    rng = np.random.default_rng(22)
    grid = rng.integers(-16000, 16001, size=(32, 32, 32))
    shifts = model.choose_shifts(grid, table)
    out, _, _ = model.convolve(grid, wrong, *shifts)
    error = out - model.reference_convolution(grid, table) * model.scale_factor(*shifts)
    assert np.sqrt(np.mean(error ** 2)) > CONVOLUTION_RMS_ERROR


def test_scale_factor():
    assert model.scale_factor(0x3FFF, 0) == 1
    assert model.scale_factor(0x3FFF, 0x3FFF) == 2 ** -14
    assert model.scale_factor(0, 0) == 2 ** 14
    assert model.scale_factor(0x0001, 0x0100) == 2 ** 12


def test_unpack_rounds_and_clamps():
    tally = model.Tally()
    re = np.full((32, 32, 16), model.LIMIT)
    im = np.full((32, 32, 16), -model.LIMIT)
    out = model.unpack(re, im, tally)
    assert out[0, 0, 0] == 32767 and out[0, 0, 1] == -32767
    assert tally.clamps == 2 * model.WORDS
    for part, value, sample in ((0, 262139, 32767), (0, 4, 1), (0, -12, -1), (1, 3, 0), (1, -13, -2)):
        tally = model.Tally()
        parts = [np.zeros((32, 32, 16), dtype=np.int64), np.zeros((32, 32, 16), dtype=np.int64)]
        parts[part][:] = value
        out = model.unpack(*parts, tally)
        assert out[0, 0, part] == sample and tally.clamps == 0


def test_beats_round_trip():
    rng = np.random.default_rng(9)
    grid = rng.integers(-32768, 32768, size=(32, 32, 32))
    words = model.beats(grid)
    assert words[0] & 0xFFFF == grid[0, 0, 0] & 0xFFFF
    assert (words[5] >> 112) & 0xFFFF == grid[0, 1, 15] & 0xFFFF
    assert np.array_equal(model.samples_from_beats(words), grid)


# TEST VECTORS

def test_case_files_match_the_model():
    folders = sorted(path.parent for path in CASES.glob("*/grid_out.hex"))
    assert len(folders) >= 8, "tests/cases is missing cases: run python3 model/gen_cases.py"
    for folder in folders:
        result = model.run_case(folder)
        assert result["beats_ok"], f"{folder.name}: beats {result['wrong_beats'][:4]} differ"
        assert result["saturated_ok"], f"{folder.name}: SATURATED differs"
        assert len(model.read_hex(folder / "table.hex")) == model.TABLE_WORDS
        assert (folder / "config.hex").read_text().startswith("// generated by model/gen_cases.py")


# CLAMPS BY KIND

def kinds_of(grid, table, shifts):
    return gen_cases.clamps_by_kind(grid, table, *shifts).kinds


def test_kind_tally_sorts_every_clamp_of_a_saturating_case():
    grid, table, shifts = gen_cases.case_sat()
    _, _, records = model.convolve(grid, table, *shifts)
    kinds = kinds_of(grid, table, shifts)
    for entry in records:
        assert sum(count for key, count in kinds.items() if key[0] == entry["pass"]) == entry["clamps"]
    assert {key[2] for key in kinds} == {"butterfly", "general", "split-scale-merge", "unpack"}
    assert {key[5] for key in kinds if key[0] != "unpack"} == {0, 1}


def test_rotation_clamp_is_sorted_by_part_sign_and_lane():
    grid, table, shifts = gen_cases.case_rot_clamp()
    assert dict(kinds_of(grid, table, shifts)) == {("x", "rotation 2", "general", "im", "+", 0): 1}
    assert dict(kinds_of(-grid, table, shifts)) == {("x", "rotation 2", "general", "im", "-", 0): 1}
    x, y, z = model.fft_line_elements("x", gen_cases.LANES, 0, 1)[1]
    moved = np.zeros_like(grid)
    moved[z, y, 2 * x:2 * x + 2] = grid[grid != 0]
    assert dict(kinds_of(moved, table, shifts)) == {("x", "rotation 2", "general", "im", "+", 1): 1}


def test_lane_lines_follow_the_schedule():
    for axis, points in (("x", 16), ("y", 32), ("z", 32)):
        lanes = gen_cases.lane_lines(axis)
        assert lanes.shape == (model.WORDS // points, points)
        assert (lanes == lanes[:, :1]).all()
        assert np.count_nonzero(lanes == 0) == np.count_nonzero(lanes == 1) == model.WORDS // 2
    # slot 0: lane 0 takes the x line y = 0, z = 0 and lane 1 the one whose hash is 1
    assert gen_cases.lane_lines("x")[0, 0] == 0
    assert gen_cases.lane_lines("x")[1, 0] == 1


def test_kind_tally_refuses_a_wrong_list_of_steps():
    tally = gen_cases.KindTally()
    with pytest.raises(gen_cases.CaseError):
        tally.sat(np.zeros(4, dtype=np.int64))
    tally.calls = [("unpack", "unpack", "unpack", part) for part in ("re", "im", "extra")]
    zeros = np.zeros((32, 32, 16), dtype=np.int64)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.run_listed(tally, model.unpack, zeros, zeros)


def test_ssm_edge_puts_a_lane_zero_z2_at_the_negative_end():
    grid, table, shifts = gen_cases.case_ssm_edge()
    tally = gen_cases.clamps_by_kind(grid, table, *shifts, keep=[("fused", "Z2", "im")])
    assert not tally.kinds
    items = gen_cases.edge_items(tally)
    assert [model.fused_items()[i] for i in items] == [(0, 2, 0)]
    value = tally.values[("fused", "Z2", "im")][items[0]]
    assert -model.LIMIT <= value < -model.LIMIT + gen_cases.EDGE_BAND


def test_new_cases_refuse_inputs_that_miss_their_purpose():
    grid, table, shifts = gen_cases.case_rot_clamp()
    early = np.roll(grid, 1, axis=0)
    for bad in (-grid, grid * 0, early):
        out, saturated, records = model.convolve(bad, table, *shifts)
        with pytest.raises(gen_cases.CaseError):
            gen_cases.check_case("rot_clamp", bad, table, shifts, out, saturated, records)
    grid, table, shifts = gen_cases.case_ssm_edge()
    weaker = grid * 32000 // gen_cases.SSM_EDGE_SAMPLE
    out, saturated, records = model.convolve(weaker, table, *shifts)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.check_case("ssm_edge", weaker, table, shifts, out, saturated, records)
