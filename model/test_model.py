import filecmp
import os
import random
import subprocess
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tdec_model as tm  # noqa: E402

TYPED_SIZES = sorted(tm.QPP_TABLE)
MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")


# SCALAR REFERENCE OF ONE ENGINE

def _signed11(v):
    v %= 2048
    return v - 2048 if v >= 1024 else v


def _branch(s, u):
    s1, s2, s3 = (s >> 2) & 1, (s >> 1) & 1, s & 1
    a = u ^ s2 ^ s3
    return (a << 2) | (s1 << 1) | s2, a ^ s1 ^ s3


def reference_half(ls, la, lp, alpha_in, beta_in, W):
    # literal per-step form of the engine, no vectors
    S = len(ls)

    def g(i, u, p):
        return (ls[i] + la[i] if u == 0 else 0) + (lp[i] if p == 0 else 0)

    def mod_max(a, b):
        return a if _signed11(a - b) >= 0 else b

    def forward(alpha, i):
        new = [None] * 8
        for s in range(8):
            for u in range(2):
                nxt, p = _branch(s, u)
                c = (alpha[s] + g(i, u, p)) % 2048
                new[nxt] = c if new[nxt] is None else mod_max(new[nxt], c)
        return new

    def backward(beta, i):
        new = []
        for s in range(8):
            c = []
            for u in range(2):
                nxt, p = _branch(s, u)
                c.append((beta[nxt] + g(i, u, p)) % 2048)
            new.append(mod_max(c[0], c[1]))
        return new

    alphas = [list(alpha_in)]
    for i in range(S):
        alphas.append(forward(alphas[-1], i))

    nw = (S + W - 1) // W
    le = [None] * S
    hard = [None] * S
    order = []
    beta_out = None
    for w in range(nw):
        start, end = w * W, min((w + 1) * W, S)
        if w == nw - 1:
            beta = list(beta_in)
        else:
            dummy_end = min((w + 2) * W, S)
            beta = list(beta_in) if w + 1 == nw - 1 else [0] * 8
            for i in range(dummy_end - 1, end - 1, -1):
                beta = backward(beta, i)
        for i in range(end - 1, start - 1, -1):
            best = [-99999, -99999]
            for s in range(8):
                an = _signed11(alphas[i][s] - alphas[i][0])
                for u in range(2):
                    nxt, p = _branch(s, u)
                    bn = _signed11(beta[nxt] - beta[0])
                    best[u] = max(best[u], an + (lp[i] if p == 0 else 0) + bn)
            raw = best[0] - best[1]
            le[i] = max(-128, min(127, (3 * raw) // 4))
            hard[i] = 1 if raw + ls[i] + la[i] < 0 else 0
            order.append(i)
            beta = backward(beta, i)
        if w == 0:
            beta_out = beta
    return {"le": le, "hard": hard, "out_order": order, "alpha_out": alphas[S], "beta_out": beta_out}


def random_metrics(rng, spread=300):
    base = rng.randrange(2048)
    return [(base + rng.randrange(-spread, spread)) % 2048 for _ in range(8)]


def random_segment(rng, S):
    ls = [rng.randint(-32, 31) for _ in range(S)]
    la = [rng.randint(-128, 127) for _ in range(S)]
    lp = [rng.randint(-32, 31) for _ in range(S)]
    return ls, la, lp


# TESTS

def test_legal_sizes():
    sizes = tm.LEGAL_SIZES
    assert len(sizes) == 188, len(sizes)
    assert sizes[0] == 40 and sizes[-1] == 6144
    assert all(K % 8 == 0 for K in sizes)
    assert not tm.is_legal(44) and not tm.is_legal(520) and not tm.is_legal(6208)


def test_qpp_coeffs():
    for K, pair in tm.QPP_TABLE.items():
        assert tm.qpp_coeffs(K) == pair
    for K in tm.LEGAL_SIZES:
        f1, f2 = tm.qpp_coeffs(K)
        assert f1 % 2 == 1 and np.gcd(f1, K) == 1 and f1 < 512 and f2 < 1024, (K, f1, f2)
        assert tm.is_permutation(K, f1, f2), K


def test_agen_every_size():
    for K in tm.LEGAL_SIZES:
        errors = tm.check_agen(K, *tm.qpp_coeffs(K))
        assert not errors, (K, errors[:3])


def test_agen_rejects_wrong_step():
    # the step taken as f1 + 2*f2*t must be caught
    def wrong_step(f1, f2, t):
        return f1 + 2 * f2 * t

    seq = tm.agen_sequence(40, 3, 10, wrong_step)
    assert [b * 5 + w for b, w, _, _ in seq] == [0, 3, 26, 29, 12]
    seq = tm.agen_sequence(40, 3, 10)
    assert [b * 5 + w for b, w, _, _ in seq] == [0, 13, 6, 19, 12]
    for K in TYPED_SIZES:
        assert tm.check_agen(K, *tm.qpp_coeffs(K), step=wrong_step), K


def test_bank_permutations():
    distinct = set()
    for K in tm.LEGAL_SIZES:
        for bank, word, c1, c2 in tm.agen_sequence(K, *tm.qpp_coeffs(K)):
            perm = tuple(tm.bank_permutation(bank, c1, c2))
            assert sorted(perm) == list(range(8)), (K, perm)
            distinct.add(perm)
    print(f"  distinct bank permutations over all sizes: {len(distinct)}")
    assert len(distinct) == 64, len(distinct)


def test_encoder_termination():
    rng = np.random.default_rng(11)
    for K in TYPED_SIZES + [tm.LEGAL_SIZES[5], tm.LEGAL_SIZES[100]]:
        f1, f2 = tm.qpp_coeffs(K)
        bits = rng.integers(0, 2, K)
        d0, d1, d2 = tm.encode(bits, K, f1, f2)
        tail = tm.split_codeword(d0, d1, d2, K)[3]
        for dec, source in enumerate((bits, bits[tm.pi_array(K, f1, f2)])):
            s = 0
            for u in source:
                s, _ = tm.rsc_step(s, int(u))
            x = tail[6 * dec: 6 * dec + 6]
            for step in range(3):
                s, z = tm.rsc_step(s, x[2 * step])
                assert z == x[2 * step + 1], (K, dec, step)
            assert s == 0, (K, dec, s)


def test_beats_round_trip():
    rng = np.random.default_rng(12)
    K = 104
    ls, p1, p2 = (rng.integers(-32, 32, K) for _ in range(3))
    tail = [int(v) for v in rng.integers(-32, 32, 12)]
    beats = tm.pack_beats(ls, p1, p2, tail, K)
    back = tm.unpack_beats(beats, K)
    assert all(np.array_equal(a, b) for a, b in zip(back[:3], (ls, p1, p2))) and back[3] == tail


def test_tail_metrics():
    # scalar recomputation through the RSC trellis with the feedback input
    rng = random.Random(13)
    for _ in range(50):
        values = [rng.randint(-32, 31) for _ in range(12)]
        got = tm.tail_metrics(values)
        for dec in range(2):
            v = values[6 * dec: 6 * dec + 6]
            beta = [0] + [-256] * 7
            for step in (2, 1, 0):
                new = []
                for s in range(8):
                    s2, s3 = (s >> 1) & 1, s & 1
                    u = s2 ^ s3
                    nxt, z = _branch(s, u)
                    assert nxt < 4
                    new.append(beta[nxt] + (v[2 * step] if u == 0 else 0) + (v[2 * step + 1] if z == 0 else 0))
                beta = new
            assert got[dec] == [b % 2048 for b in beta], (values, dec)


def test_siso_out_order():
    for S in (5, 6, 19, 20, 21, 40, 45, 128, 768):
        for W in range(16, 25):
            order = tm.siso_half([0] * S, [0] * S, [0] * S, [0] * 8, [0] * 8, W)["out_order"]
            assert sorted(order) == list(range(S)), (S, W)
            expected = []
            for w in range(0, S, W):
                expected += list(range(min(w + W, S) - 1, w - 1, -1))
            assert order == expected, (S, W)
            assert order[0] == min(W, S) - 1 and order[-1] == (S - 1) // W * W


def test_siso_half_vs_reference():
    rng = random.Random(14)
    cases = [(5, 20), (19, 20), (20, 20), (21, 20), (40, 20), (45, 20), (61, 16), (100, 24), (131, 17), (768, 20)]
    for S, W in cases:
        for trial in range(3):
            ls, la, lp = random_segment(rng, S)
            alpha_in = tm.start_state() if trial == 0 else random_metrics(rng)
            beta_in = [0] * 8 if trial == 1 else random_metrics(rng)
            got = tm.siso_half(ls, la, lp, alpha_in, beta_in, W)
            ref = reference_half(ls, la, lp, alpha_in, beta_in, W)
            for key in ("le", "hard", "out_order", "alpha_out", "beta_out"):
                assert got[key] == ref[key], (S, W, trial, key)


def test_decode_high_snr():
    rng = np.random.default_rng(15)
    for K in TYPED_SIZES:
        f1, f2 = tm.qpp_coeffs(K)
        bits = rng.integers(0, 2, K)
        llr = [tm.channel(d, 4.0, K, rng) for d in tm.encode(bits, K, f1, f2)]
        beats = tm.pack_beats(*tm.split_codeword(*llr, K), K)
        out = tm.decode_block(beats, K, f1, f2, 6)
        errors = int(np.sum(np.array(out) != bits))
        assert errors == 0, (K, errors)


def test_metric_width_saturated():
    # every input at +31/-32: 11 bits hold, 10 bits must wrap at a compare
    rng = np.random.default_rng(16)
    K = 512
    f1, f2 = tm.qpp_coeffs(K)
    bits = rng.integers(0, 2, K)
    llr = tm.split_codeword(*[tm.saturated_llr(d) for d in tm.encode(bits, K, f1, f2)], K)
    stats = {}
    out = tm.decode_block(llr, K, f1, f2, 6, stats=stats)
    assert out == [int(b) for b in bits]
    print(f"  11 bits: largest compare difference {stats['max_diff']}, largest spread {stats['max_spread']}")
    try:
        tm.decode_block(llr, K, f1, f2, 6, metric_bits=10)
    except tm.MetricOverflow as err:
        print(f"  10 bits: {err}")
    else:
        raise AssertionError("10-bit metrics did not overflow")


def test_case_file_fields():
    # header fields sliced out of the line text, then the block decoded again
    lines = open(os.path.join(CASES_DIR, "small.in.hex")).read().split()
    outs = open(os.path.join(CASES_DIR, "small.out.hex")).read().split()
    assert lines[-1] == "f" * 45 and outs[-1] == "fff"
    assert all(len(line) == 45 for line in lines) and all(len(o) == 3 for o in outs)
    bits = bin(int(lines[0], 16))[2:].zfill(180)
    assert bits[:3] == "000"
    f2, f1, K, first = int(bits[3:13], 2), int(bits[13:22], 2), int(bits[22:35], 2), bits[35]
    assert (K, f1, f2, first) == (40, 3, 10, "1"), (K, f1, f2, first)
    beats = [int(line, 16) & ((1 << 144) - 1) for line in lines[:6]]
    out = tm.output_beats(tm.decode_block(beats, K, f1, f2, 6))
    expected = [int(o, 16) for o in outs[:5]]
    assert [v & 0xFF for v in expected] == out
    assert [v >> 8 for v in expected] == [0, 0, 0, 0, 1]


def test_cases_current():
    # the committed vectors must be what the generator writes now
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), folder],
                       check=True, stdout=subprocess.DEVNULL)
        names = sorted(os.listdir(folder))
        match, mismatch, missing = filecmp.cmpfiles(CASES_DIR, folder, names, shallow=False)
        assert not mismatch and not missing, (mismatch, missing)
        print(f"  {len(match)} files in tests/cases match the generator")


def main():
    tests = [(name, fn) for name, fn in globals().items() if name.startswith("test_") and callable(fn)]
    passed = failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
