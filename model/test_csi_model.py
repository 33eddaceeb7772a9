import math
import random

import pytest

from csi_model import (
    ONE, USERS, Config, CsiModel, average, beats_from_vector, build_frame, exponent, factor_place, gram_image,
    gram_matrix, gram_place, mantissa, metric, norm_value, parse_frame, raw_gram, raw_norm, result_beats,
    row_read_schedule, rsqrt, select_subband, sinr, start_values, unpack_entry, vector_from_beats, zero_vector,
)

EDGES = [-32768, -32767, -32766, -2, -1, 0, 1, 2, 32766, 32767]


def random_vector(rnd, amplitude=8192):
    def sample():
        return max(-32768, min(32767, round(rnd.gauss(0, amplitude))))
    return [(sample(), sample()) for _ in range(32)]


def send_vector(model, vector, user, subband):
    for b, data in enumerate(beats_from_vector(vector)):
        model.srs_beat(data, user, subband, b == 3, False)


def select(model):
    return model.srs_beat(0, 0, 0, 0, True)


# AVERAGING

def test_average_hand_values():
    assert average(100, -100, 0) == -100
    assert average(100, -100, 1) == 0
    assert average(100, -100, 2) == 50
    assert average(0, 7, 3) == 1
    assert average(0, 4, 3) == 1
    assert average(0, 3, 3) == 0
    assert average(0, -4, 3) == 0
    assert average(0, -5, 3) == -1
    assert average((1, 2), (3, -6), 1) == (2, -2)


def test_average_never_overflows():
    rnd = random.Random(3)
    pairs = [(h, x) for h in EDGES for x in EDGES]
    pairs += [(rnd.randint(-32768, 32767), rnd.randint(-32768, 32767)) for _ in range(5000)]
    for k in range(8):
        for h, x in pairs:
            value = average(h, x, k)
            assert min(h, x) <= value <= max(h, x)


def test_average_ramps_up_from_zero():
    value = 0
    for _ in range(200):
        value = average(value, 20000, 4)
    assert 19990 <= value <= 20000


# NORM, EXPONENT, MANTISSA

def test_norm_hand_values():
    vector = zero_vector()
    vector[5] = (3, 4)
    assert raw_norm(vector) == 25
    assert norm_value(vector) == 1
    assert exponent(1) == 1


def test_norm_saturates():
    vector = [(-32768, -32768)] * 32
    assert raw_norm(vector) == 1 << 36
    assert norm_value(vector) == (1 << 32) - 1
    assert exponent(norm_value(vector)) == 16


def test_exponent_brackets_norm():
    assert exponent(0) == 0
    assert [exponent(n) for n in (1, 2, 3, 4, 15, 16)] == [1, 1, 1, 2, 2, 3]
    for p in range(32):
        for n in (1 << p, (1 << (p + 1)) - 1):
            e = exponent(n)
            assert 1 <= e <= 16
            assert 1 << (2 * e - 2) <= n < 1 << (2 * e)


def test_mantissa_hand_values():
    assert mantissa(1000, -1000, 1, 1) == (32767, -32767)
    assert mantissa(1000, -1000, 8, 8) == (31, -31)
    assert mantissa(48, -48, 8, 8) == (2, -1)
    assert mantissa(3, -5, 4, 4) == (24, -40)
    assert mantissa(3, -5, 0, 0) == (6144, -10240)


def test_mantissa_saturation_is_symmetric():
    largest = 1 << 37
    for eu in range(17):
        for ev in range(17):
            for raw in (largest, -largest, largest - 1, -largest + 1):
                i, q = mantissa(raw, -raw, eu, ev)
                assert -32767 <= i <= 32767 and -32767 <= q <= 32767
                assert i == -q


def test_mantissa_never_saturates_on_real_data():
    rnd = random.Random(5)
    for _ in range(300):
        hu = random_vector(rnd, rnd.choice([3, 80, 800, 8192, 30000]))
        hv = random_vector(rnd, rnd.choice([3, 80, 800, 8192, 30000]))
        eu, ev = exponent(norm_value(hu)), exponent(norm_value(hv))
        if eu and ev and norm_value(hu) < (1 << 32) - 1 and norm_value(hv) < (1 << 32) - 1:
            assert max(abs(x) for x in mantissa(*raw_gram(hu, hv), eu, ev)) < 32767


# GRAM LAYOUT

def test_gram_layout_stores_each_pair_once():
    places = {}
    for u in range(USERS):
        for v in range(u + 1, USERS):
            bank, a, slot, _ = gram_place(u, v)
            assert gram_place(v, u)[:3] == (bank, a, slot)
            assert bank == (u + v) % 4
            assert (bank, a, slot) not in places
            places[bank, a, slot] = (u, v)
    assert len(places) == 496
    for subband in range(8):
        addresses = {(bank, subband << 5 | a, slot) for bank, a, slot in places}
        assert len(addresses) == 496
    unused = {(bank, a, slot) for bank in range(4) for a in range(32) for slot in range(4)} - set(places)
    assert all(a >= 16 and slot == 3 for _, a, slot in unused)
    assert len(unused) == 16


def test_gram_orientation():
    assert gram_place(3, 5) == (0, 3, 0, False)
    assert gram_place(5, 3) == (0, 3, 0, True)
    assert gram_place(0, 31) == (3, 31, 0, True)
    assert gram_place(31, 0) == (3, 31, 0, False)
    assert gram_place(20, 4) == (0, 4, 3, True)
    assert gram_place(4, 20) == (0, 4, 3, False)
    assert gram_place(2, 17) == (3, 2, 3, False)


def test_row_reads_in_five_cycles():
    for c in range(USERS):
        cycles = row_read_schedule(c)
        assert len(cycles) == 5
        words = set()
        for cycle in cycles:
            banks = [bank for bank, _ in cycle]
            assert len(banks) == len(set(banks))
            words.update(cycle)
        entries = {v for v in range(USERS) if v != c and gram_place(c, v)[:2] in words}
        assert len(entries) == 31
        assert len({gram_place(c, v)[:2] for v in range(USERS) if v != c}) <= 20


def test_gram_image_matches_selector_view():
    rnd = random.Random(7)
    vectors = [random_vector(rnd, rnd.choice([100, 3000, 8192])) for _ in range(USERS)]
    g = gram_matrix(vectors)
    image = gram_image(vectors, 5)
    for u in range(USERS):
        for v in range(USERS):
            if u == v:
                continue
            assert g[u][v] == (g[v][u][0], -g[v][u][1])
            bank, a, slot, swapped = gram_place(u, v)
            stored = unpack_entry(image[bank, 5 << 5 | a] >> (32 * slot))
            assert stored == ((g[u][v][0], -g[u][v][1]) if swapped else g[u][v])


def test_conjugate_rounds_alike():
    hu = zero_vector()
    hv = zero_vector()
    hu[0] = (0, 48)
    hv[0] = (1, 0)
    hu[1] = (2000, 0)
    hv[1] = (2000, 0)
    e = exponent(norm_value(hu))
    raw = raw_gram(hu, hv)
    g = gram_matrix([hu, hv] + [zero_vector()] * 30)
    assert g[0][1] == mantissa(*raw, e, exponent(norm_value(hv)))
    assert g[1][0] == (g[0][1][0], -g[0][1][1])


def test_factor_place():
    assert factor_place(0, 0, 0) == (0, 0, 0)
    assert factor_place(5, 13, 3) == (1, 64 | 3 << 3 | 2, 1)
    assert factor_place(15, 31, 0) == (3, 7 << 3 | 7, 1)


# RECIPROCAL SQUARE ROOT

def test_seed_table_matches_formula():
    from csi_model import SEEDS
    assert len(SEEDS) == 192
    for i, value in zip(range(64, 256), SEEDS):
        assert value == math.floor(2 ** 16 / math.sqrt((i + 0.5) / 64))
    assert SEEDS[0] == 65281
    assert SEEDS[-1] == 32800


def test_rsqrt_hand_values():
    # seed 65281, A = B = 65026, C = 131582
    assert rsqrt(ONE) == (65535, 0)
    assert rsqrt(1 << 28) == (65535, 1)
    assert rsqrt(1) == (65535, 15)
    assert rsqrt((1 << 31) - 1) == rsqrt((1 << 31) - 4)
    assert rsqrt(3 << 28) == (37837, 1)


def test_rsqrt_error_over_every_seed_interval():
    # Y depends on R' only through R' >> 12, so the two ends of each step bound the error exactly.
    worst = {}
    for top in range(1 << 16, 1 << 18):
        for reduced in (top << 12, top << 12 | 0xFFF):
            y, t = rsqrt(reduced)
            assert t == 1
            exact = 1 / math.sqrt(reduced / 2 ** 28)
            error = abs(y / 2 ** 16 - exact) / exact
            worst[reduced >> 22] = max(worst.get(reduced >> 22, 0), error)
    assert sorted(worst) == list(range(64, 256))
    assert max(worst.values()) < 2 ** -14


def test_rsqrt_scales_by_t():
    rnd = random.Random(11)
    for _ in range(4000):
        r = rnd.randint(1, (1 << 31) - 1)
        y, t = rsqrt(r)
        assert 0 <= t <= 15 and y <= 1 << 16
        exact = 1 / math.sqrt(r / 2 ** 30)
        assert abs(y * 2.0 ** (t - 16) - exact) / exact < 2 ** -14 + 2 ** -27


# METRIC AND SINR

def test_metric_hand_values():
    assert metric(ONE, 1) == (32, 0)
    assert metric(3 << 28, 1) == (31, 0x8000)
    assert metric(5, 0) == (2, 0x4000)
    assert metric((1 << 31) - 1, 16) == (62, 0xFFFF)


def test_metric_value():
    rnd = random.Random(13)
    for _ in range(2000):
        r, e = rnd.randint(1, (1 << 31) - 1), rnd.randint(1, 16)
        E, M = metric(r, e)
        assert E < 64
        value = (1 + M / 2 ** 16) * 2.0 ** (E - 30)
        exact = r / 2 ** 30 * 2 ** (2 * e)
        assert 0 <= exact - value < exact * 2 ** -16


def test_sinr_hand_values():
    assert sinr(40, 1234, 0) == (0, 0)
    assert sinr(40, 1234, 0x100) == (48, 1234)
    assert sinr(40, 0, 0x200) == (49, 0)
    assert sinr(40, 0x8000, 0x180) == (49, 0x2000)
    assert sinr(62, 0xFFFF, 0xFFFF) == (78, 0xFFFD)


def test_sinr_value():
    rnd = random.Random(17)
    for _ in range(2000):
        E, M, scale = rnd.randint(2, 62), rnd.randint(0, 0xFFFF), rnd.randint(1, 0xFFFF)
        SE, SM = sinr(E, M, scale)
        assert SE < 128
        value = (1 + SM / 2 ** 16) * 2.0 ** (SE - 38)
        exact = (1 + M / 2 ** 16) * 2.0 ** (E - 30) * scale / 256
        assert 0 <= exact - value < exact * 2 ** -16


# SELECTION

def orthogonal_gram():
    return [[(0, 0)] * USERS for _ in range(USERS)]


def test_start_values():
    assert start_values(0, 0, 256) == (0, ONE)
    assert start_values(1, 1, 0) == (1 << 28, 0)
    assert start_values(3, 1, 1) == (3 << 28, 1 << 28)
    assert start_values(3, 1, 5) == (3 << 28, ONE)
    assert start_values((1 << 32) - 1, 16, 256) == ((1 << 30) - 1, 64)


def test_argmax_ties_go_to_lowest_index():
    layers = select_subband([1 << 20] * USERS, orthogonal_gram(), Config())
    assert [layer["user"] for layer in layers] == list(range(16))
    norms = [1 << 20] * USERS
    norms[7] = norms[9] = 1 << 22
    layers = select_subband(norms, orthogonal_gram(), Config(layer_limit=3))
    assert [layer["user"] for layer in layers] == [7, 9, 0]


def test_zero_layer_subbands():
    assert select_subband([0] * USERS, orthogonal_gram(), Config()) == []
    assert select_subband([1 << 20] * USERS, orthogonal_gram(), Config(user_mask=0)) == []
    assert select_subband([1 << 20] * USERS, orthogonal_gram(), Config(layer_limit=0)) == []
    assert select_subband([1 << 20] * USERS, orthogonal_gram(), Config(sigma2=1 << 20)) == []
    assert result_beats(3, []) == [(3 << 126 | 3 << 123, True)]


def test_floor_is_twice_the_noise():
    norms = [0] * USERS
    norms[0] = 1000
    norms[1] = 1001
    layers = select_subband(norms, orthogonal_gram(), Config(sigma2=1000))
    assert [layer["user"] for layer in layers] == [1]


def test_one_user_layer_values():
    norms = [0] * USERS
    norms[4] = 3 << 20
    layers = select_subband(norms, orthogonal_gram(), Config(sigma2=0))
    assert len(layers) == 1
    layer = layers[0]
    assert (layer["user"], layer["exponent"], layer["r"]) == (4, 11, 3 << 28)
    assert layer["metric"] == (22 + 29, 0x8000)
    assert (layer["se"], layer["sm"]) == (22 + 29 + 8, 0x8000)
    diag = layer["row"][0][0]
    assert layer["row"] == [(diag, 0)] and abs(diag - math.sqrt(0.75) * 2 ** 14) <= 1


def test_layer_limit_stop():
    assert len(select_subband([1 << 20] * USERS, orthogonal_gram(), Config(layer_limit=3))) == 3
    assert len(select_subband([1 << 20] * USERS, orthogonal_gram(), Config(layer_limit=31))) == 16


def test_threshold_stop():
    rnd = random.Random(19)
    vectors = [random_vector(rnd, 8192 * 10 ** (-rnd.uniform(0, 2))) for _ in range(USERS)]
    norms = [norm_value(h) for h in vectors]
    g = gram_matrix(vectors)
    layers = select_subband(norms, g, Config())
    assert len(layers) == 16
    fifth = layers[5]["se"] << 16 | layers[5]["sm"]
    assert len(select_subband(norms, g, Config(sinr_threshold=fifth))) == 6
    assert len(select_subband(norms, g, Config(sinr_threshold=fifth + 1))) == 5
    assert select_subband(norms, g, Config(sinr_scale=0, sinr_threshold=1)) == []


def test_equal_vectors_select_once():
    rnd = random.Random(23)
    vector = random_vector(rnd, 800)
    vectors = [vector, vector] + [zero_vector()] * 30
    layers = select_subband([norm_value(h) for h in vectors], gram_matrix(vectors), Config())
    assert [layer["user"] for layer in layers] == [0]


def test_equal_vectors_below_rounding_floor():
    # With sigma2 far below the norm, the copy keeps a residual of rounding noise (about 2^-14 of D) above the floor.
    rnd = random.Random(23)
    vector = random_vector(rnd, 8192)
    vectors = [vector, vector] + [zero_vector()] * 30
    layers = select_subband([norm_value(h) for h in vectors], gram_matrix(vectors), Config())
    assert [layer["user"] for layer in layers] == [0, 1]
    assert layers[1]["r"] < layers[0]["r"] >> 12
    quiet = select_subband([norm_value(h) for h in vectors], gram_matrix(vectors), Config(sigma2=norm_value(vector) >> 12))
    assert [layer["user"] for layer in quiet] == [0]


def test_entry_and_downdate_saturate():
    norms = [0] * USERS
    norms[:3] = [(1 << 20) + (1 << 12), (1 << 20) + (1 << 11), 1 << 20]
    g = orthogonal_gram()
    g[0][1] = g[1][0] = g[0][2] = g[2][0] = (7946, 0)
    g[1][2] = g[2][1] = (-8191, 0)
    layers = select_subband(norms, g, Config(sigma2=0))
    assert [layer["user"] for layer in layers] == [0, 1]
    assert layers[1]["column"][2] == (-32767, 0)
    assert layers[1]["residuals"][2] == 0


def test_selection_follows_double_precision():
    rnd = random.Random(29)
    vectors = [random_vector(rnd, 8192 * 10 ** (-rnd.uniform(0, 2))) for _ in range(USERS)]
    cfg = Config()
    layers = select_subband([norm_value(h) for h in vectors], gram_matrix(vectors), cfg)
    columns = [[complex(*x) for x in h] for h in vectors]
    gram = [[sum(a.conjugate() * b for a, b in zip(hu, hv)) / 16 for hv in columns] for hu in columns]
    residual = [gram[c][c].real + cfg.sigma2 for c in range(USERS)]
    factor = {}
    for k, layer in enumerate(layers):
        best = layer["user"]
        sinr_value = (1 + layer["sm"] / 2 ** 16) * 2.0 ** (layer["se"] - 38)
        assert abs(10 * math.log10(sinr_value / residual[best])) < 0.01
        root = math.sqrt(residual[best])
        for c in layer["column"]:
            if c != best:
                value = (gram[best][c] - sum(factor[j, best].conjugate() * factor[j, c] for j in range(k))) / root
                factor[k, c] = value
                residual[c] -= abs(value) ** 2


def test_saturation_bounds_in_selection():
    rnd = random.Random(31)
    for _ in range(5):
        vectors = [random_vector(rnd, 30000 * 10 ** (-rnd.uniform(0, 4))) for _ in range(USERS)]
        for layer in select_subband([norm_value(h) for h in vectors], gram_matrix(vectors), Config(sigma2=1)):
            assert all(0 <= r < 1 << 31 for r in layer["residuals"])
            assert all(-32767 <= x <= 32767 for entry in layer["column"].values() for x in entry)
            assert layer["se"] < 128 and layer["exponent"] <= 16


# RESULT BEATS

def test_result_beats_layout():
    rnd = random.Random(37)
    vectors = [random_vector(rnd) for _ in range(USERS)]
    layers = select_subband([norm_value(h) for h in vectors], gram_matrix(vectors), Config(layer_limit=6))
    beats = result_beats(2, layers)
    assert len(beats) == sum(1 + (k + 4) // 4 for k in range(6)) + 1
    assert [last for _, last in beats] == [False] * (len(beats) - 1) + [True]
    assert beats[-1][0] == 3 << 126 | 2 << 123 | 6 << 118
    position = 0
    for k, layer in enumerate(layers):
        header = beats[position][0]
        assert header >> 126 == 1 and header >> 123 & 7 == 2 and header >> 119 & 15 == k
        assert header >> 114 & 31 == layer["user"] and header >> 109 & 31 == layer["exponent"]
        assert header >> 102 & 127 == layer["se"] and header >> 86 & 0xFFFF == layer["sm"]
        assert header & ((1 << 86) - 1) == 0
        entries = []
        for data, _ in beats[position + 1:position + 1 + (k + 4) // 4]:
            entries += [unpack_entry(data >> (32 * j)) for j in range(4)]
        assert entries[:k + 1] == layer["row"]
        assert entries[k + 1:] == [(0, 0)] * (len(entries) - k - 1)
        assert entries[k][1] == 0 and entries[k][0] > 0
        position += 1 + (k + 4) // 4


# SRS STREAM

@pytest.fixture
def model():
    return CsiModel()


def test_beats_round_trip():
    rnd = random.Random(41)
    vector = random_vector(rnd, 20000)
    assert vector_from_beats(beats_from_vector(vector)) == vector
    assert beats_from_vector([(-1, 1)] + [(0, 0)] * 31)[0] == 0x0001FFFF


def test_commit_and_average(model):
    rnd = random.Random(43)
    first, second = random_vector(rnd), random_vector(rnd)
    send_vector(model, first, 3, 2)
    assert model.vector(2, 3) == first
    model.ring_write(0x00, [2])
    send_vector(model, second, 3, 2)
    assert model.vector(2, 3) == average(first, second, 2)
    assert vector_from_beats(model.read(2 << 5 | 3)) == average(first, second, 2)
    assert model.broken_count == 0


def test_forget_shift_copied_at_beat_zero(model):
    rnd = random.Random(47)
    vector = random_vector(rnd)
    model.ring_write(0x00, [3])
    beats = beats_from_vector(vector)
    model.srs_beat(beats[0], 1, 1, False, False)
    model.ring_write(0x00, [0])
    for b in range(1, 4):
        model.srs_beat(beats[b], 1, 1, b == 3, False)
    assert model.vector(1, 1) == average(zero_vector(), vector, 3)


@pytest.mark.parametrize("position", [1, 2, 3])
def test_user_change_breaks(model, position):
    rnd = random.Random(position)
    old, new = random_vector(rnd), random_vector(rnd)
    for b, data in enumerate(beats_from_vector(old)[:position]):
        model.srs_beat(data, 4, 0, False, False)
    send_vector(model, new, 5, 0)
    assert model.broken_count == 1
    assert model.vector(0, 4) == zero_vector()
    assert model.vector(0, 5) == new


@pytest.mark.parametrize("position", [1, 2, 3])
def test_subband_change_breaks(model, position):
    rnd = random.Random(10 + position)
    old, new = random_vector(rnd), random_vector(rnd)
    for data in beats_from_vector(old)[:position]:
        model.srs_beat(data, 4, 0, False, False)
    send_vector(model, new, 4, 1)
    assert model.broken_count == 1
    assert model.vector(0, 4) == zero_vector() and model.vector(1, 4) == new


@pytest.mark.parametrize("position", [1, 2, 3])
def test_select_inside_vector_breaks(model, position):
    rnd = random.Random(20 + position)
    committed = random_vector(rnd)
    send_vector(model, committed, 0, 0)
    for data in beats_from_vector(random_vector(rnd))[:position]:
        model.srs_beat(data, 0, 0, False, False)
    beats = select(model)
    assert model.broken_count == 1 and model.select_count == 1
    assert model.vector(0, 0) == committed
    assert sum(last for _, last in beats) == 8
    assert beats[0][0] >> 114 & 31 == 0


@pytest.mark.parametrize("position", [0, 1, 2])
def test_early_last_breaks(model, position):
    rnd = random.Random(30 + position)
    beats = beats_from_vector(random_vector(rnd))
    for b in range(position + 1):
        model.srs_beat(beats[b], 6, 6, b == position, False)
    assert model.broken_count == 1
    fresh = random_vector(rnd)
    send_vector(model, fresh, 6, 6)
    assert model.vector(6, 6) == fresh and model.broken_count == 1


def test_missing_last_breaks(model):
    rnd = random.Random(50)
    for data in beats_from_vector(random_vector(rnd)):
        model.srs_beat(data, 7, 7, False, False)
    assert model.broken_count == 1 and model.vector(7, 7) == zero_vector()
    fresh = random_vector(rnd)
    send_vector(model, fresh, 7, 7)
    assert model.vector(7, 7) == fresh


def test_change_with_last_counts_twice(model):
    beats = beats_from_vector(random_vector(random.Random(51)))
    model.srs_beat(beats[0], 1, 0, False, False)
    model.srs_beat(beats[1], 2, 0, True, False)
    assert model.broken_count == 2


def test_broken_count_saturates(model):
    for _ in range(0x10005):
        model.srs_beat(0, 0, 0, True, False)
    assert model.broken_count == 0xFFFF
    assert model.ring_read(0x10, 2) == [0xFF, 0xFF]


def test_select_result_frames(model):
    rnd = random.Random(53)
    for user in range(10):
        send_vector(model, random_vector(rnd), user, 3)
    beats = select(model)
    assert model.select_count == 1
    summaries = [data for data, last in beats if last]
    assert [data >> 123 & 7 for data in summaries] == list(range(8))
    assert [data >> 118 & 31 for data in summaries] == [0, 0, 0, 10, 0, 0, 0, 0]
    assert model.results() == beats
    assert len(model.selections[0][3]) == 10


def test_selection_uses_registers_at_select(model):
    rnd = random.Random(59)
    for user in range(32):
        send_vector(model, random_vector(rnd), user, 0)
    model.ring_write(0x01, [4])
    model.ring_write(0x0C, [0xF0, 0xFF, 0xFF, 0xFF])
    select(model)
    layers = model.selections[0][0]
    assert len(layers) == 4 and all(layer["user"] >= 4 for layer in layers)


# REGISTER RING

def test_register_reset_values(model):
    assert model.ring_read(0x00, 0x16) == [0, 16, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0xFF, 0xFF, 0xFF, 0xFF,
                                           0, 0, 0, 0, 1, 0]
    assert model.config() == Config()


def test_register_writes(model):
    model.ring_write(0x00, [0xFF, 0xFF, 0x34, 0x12])
    model.ring_write(0x08, [0xFF, 0xFF, 0xFF, 0xFF])
    model.ring_write(0x10, [5, 5, 5, 5, 5])
    assert model.ring_read(0x00, 4) == [0x07, 0x1F, 0x34, 0x12]
    assert model.ring_read(0x08, 4) == [0xFF, 0xFF, 0x7F, 0x00]
    assert model.ring_read(0x10, 5) == [0, 0, 0, 0, 1]
    assert model.config().sinr_threshold == (1 << 23) - 1
    assert model.ring_read(0x40, 2) == [0, 0]


def test_frames(model):
    frame = build_frame(1, True, 0x04, [0x78, 0x56, 0x34, 0x12])
    assert frame == [1, 0x84, 0x04, 0x78, 0x56, 0x34, 0x12]
    assert model.ring_frame(frame) == [0] + frame[1:]
    assert model.config().sigma2 == 0x12345678

    reply = model.ring_frame(build_frame(1, False, 0x04, bytes(2)))
    assert parse_frame(reply) == {"hop": 0, "write": False, "length": 2, "addr": 4, "data": [0x78, 0x56],
                                  "complete": True}

    passing = build_frame(3, True, 0x04, [1])
    assert model.ring_frame(passing) == [2] + passing[1:]
    assert model.ring_frame(build_frame(0, False, 0x04, bytes(1))) == build_frame(0, False, 0x04, bytes(1))
    assert model.config().sigma2 == 0x12345678


def test_malformed_frames_not_executed(model):
    frame = build_frame(1, True, 0x01, [3, 0])
    model.ring_frame(frame[:-1])
    model.ring_frame(frame + [0])
    bad_length = [1, 0x85, 0x01, 3, 3, 3, 3, 3]
    model.ring_frame(bad_length)
    model.ring_frame([1, 0x80, 0x01])
    assert model.config().layer_limit == 16
    cut = model.ring_frame(build_frame(1, False, 0x0C, bytes(4))[:5])
    assert cut == [0, 4, 0x0C, 0xFF, 0xFF]


# RESETS

def test_core_reset_keeps_registers(model):
    rnd = random.Random(61)
    send_vector(model, random_vector(rnd), 2, 2)
    model.srs_beat(0, 3, 3, True, False)
    model.ring_write(0x04, [0x40])
    select(model)
    beats = model.srs_beat(beats_from_vector(random_vector(rnd))[0], 9, 1, False, False)
    model.core_reset()
    assert model.vector(2, 2) == zero_vector()
    assert model.broken_count == 0 and model.select_count == 0
    assert model.config().sigma2 == 0x140
    rest = beats_from_vector(random_vector(rnd))
    for b in range(1, 4):
        model.srs_beat(rest[b], 9, 1, b == 3, False)
    assert model.broken_count == 1 and model.vector(1, 9) == zero_vector()
    assert beats == []


def test_ring_reset_keeps_core(model):
    rnd = random.Random(67)
    vector = random_vector(rnd)
    send_vector(model, vector, 2, 2)
    model.srs_beat(0, 3, 3, True, False)
    model.ring_write(0x00, [5, 2])
    model.ring_reset()
    assert model.config() == Config()
    assert model.vector(2, 2) == vector and model.broken_count == 1


# SELECTION NUMBER

def summaries(beats):
    return [(data >> 123 & 7, data >> 118 & 31, data >> 102 & 0xFFFF) for data, last in beats if last]


def numbers(beats):
    return [number for _, _, number in summaries(beats)]


@pytest.fixture
def release_12():
    return CsiModel(release="1.2")


def test_unknown_release_rejected():
    with pytest.raises(ValueError):
        CsiModel(release="1.3")


def test_release_11_sends_zero():
    model = CsiModel(release="1.1")
    for _ in range(3):
        beats = select(model)
    assert numbers(model.results()) == [0] * 24
    assert all(data & ((1 << 118) - 1) == 0 for data, last in beats if last)


def test_releases_differ_only_in_number():
    rnd = random.Random(71)
    models = [CsiModel(release="1.1"), CsiModel(release="1.2")]
    vectors = [(random_vector(rnd), user, subband) for subband in (0, 5, 7) for user in range(0, 32, 5)]
    for model in models:
        for vector, user, subband in vectors:
            send_vector(model, vector, user, subband)
        for _ in range(3):
            select(model)
    old, new = models[0].results(), models[1].results()
    field = 0xFFFF << 102
    assert len(old) == len(new)
    assert [(data, last) for data, last in new if not last] == [(data, last) for data, last in old if not last]
    assert [(data & ~field, last) for data, last in new if last] == [(data, last) for data, last in old if last]
    assert all(data & ((1 << 102) - 1) == 0 for data, last in new if last)
    assert numbers(new) == [n for n in range(3) for _ in range(8)]


def test_numbering_in_order(release_12):
    rnd = random.Random(73)
    for user in range(6):
        send_vector(release_12, random_vector(rnd), user, 7)
    for n in range(4):
        beats = select(release_12)
        assert summaries(beats) == [(s, 6 if s == 7 else 0, n) for s in range(8)]
    assert release_12.select_count == 4
    assert release_12.ring_read(0x12, 2) == [4, 0]


def test_numbering_back_to_back(release_12):
    # The next selection's subband 0 has no layers, so its summary follows the last summary of the one before.
    rnd = random.Random(79)
    for user in range(8):
        send_vector(release_12, random_vector(rnd), user, 7)
    first = select(release_12)
    release_12.ring_write(0x01, [0])
    second = select(release_12)
    assert summaries(first)[-1] == (7, 8, 0) and not first[-2][1]
    assert summaries(second) == [(s, 0, 1) for s in range(8)]
    assert len(second) == 8


def test_core_reset_restarts_numbering(release_12):
    for _ in range(3):
        select(release_12)
    release_12.core_reset()
    assert release_12.ring_read(0x12, 2) == [0, 0]
    assert numbers(select(release_12)) == [0] * 8
    assert numbers(select(release_12)) == [1] * 8


def test_core_reset_after_cut_frame(release_12):
    # The model sends a selection whole; a frame cut by the reset leaves its number behind, not a count.
    rnd = random.Random(83)
    for user in range(4):
        send_vector(release_12, random_vector(rnd), user, 0)
    select(release_12)
    cut = select(release_12)
    release_12.core_reset()
    assert numbers(cut) == [1] * 8
    for user in range(4):
        send_vector(release_12, random_vector(rnd), user, 0)
    assert numbers(select(release_12)) == [0] * 8


def test_ring_reset_keeps_numbering(release_12):
    select(release_12)
    release_12.ring_write(0x01, [2])
    release_12.ring_reset()
    assert release_12.config().layer_limit == 16
    assert numbers(select(release_12)) == [1] * 8
    assert release_12.ring_read(0x12, 2) == [2, 0]


def test_numbering_wraps(release_12):
    release_12.select_count = 0xFFFE
    assert numbers(select(release_12)) == [0xFFFE] * 8
    assert numbers(select(release_12)) == [0xFFFF] * 8
    assert release_12.ring_read(0x12, 2) == [0, 0]
    assert numbers(select(release_12)) == [0] * 8
    assert release_12.ring_read(0x12, 2) == [1, 0]


def test_select_count_agrees_with_last_number(release_12):
    rnd = random.Random(89)
    for n in range(5):
        send_vector(release_12, random_vector(rnd), n, n)
        last = numbers(select(release_12))[-1]
        count = release_12.ring_read(0x12, 2)
        assert count[0] | count[1] << 8 == last + 1


# RELEASE 2.1

def test_release_21_as_release_12():
    rnd = random.Random(97)
    models = [CsiModel(release="1.2"), CsiModel(release="2.1")]
    vectors = [(random_vector(rnd), user, subband) for subband in (1, 6) for user in range(0, 32, 3)]
    for model in models:
        for vector, user, subband in vectors:
            send_vector(model, vector, user, subband)
        model.srs_beat(0, 4, 4, True, False)
        for _ in range(2):
            select(model)
    assert models[1].results() == models[0].results()
    assert models[1].ring_read(0x10, 4) == models[0].ring_read(0x10, 4) == [1, 0, 2, 0]
