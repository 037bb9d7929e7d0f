import math

import numpy as np

NUM_ENGINES = 8
NUM_STATES = 8
METRIC_BITS = 11
NEG = -256
WIN = 16
LLR_MIN, LLR_MAX = -32, 31
EXT_MIN, EXT_MAX = -128, 127

# 3GPP TS 36.212 Table 5.1.3-3, the rows the project needs
QPP_TABLE = {
    40: (3, 10),
    48: (7, 12),
    104: (7, 26),
    512: (31, 64),
    1008: (55, 84),
    1504: (49, 846),
    4736: (71, 444),
    6144: (263, 480),
}


# BLOCK SIZES AND INTERLEAVER

def legal_sizes():
    sizes = list(range(40, 513, 8))
    sizes += list(range(528, 1025, 16))
    sizes += list(range(1056, 2049, 32))
    sizes += list(range(2112, 6145, 64))
    return sizes


LEGAL_SIZES = legal_sizes()
LEGAL_SET = frozenset(LEGAL_SIZES)


def is_legal(K):
    return K in LEGAL_SET


def pi_array(K, f1, f2):
    i = np.arange(K, dtype=np.int64)
    return (f1 * i + f2 * i * i) % K


def pi(i, K, f1, f2):
    return (f1 * i + f2 * i * i) % K


def is_permutation(K, f1, f2):
    p = pi_array(K, f1, f2)
    return bool(np.all(np.bincount(p, minlength=K) == 1))


def _search_qpp(K):
    # f1 odd and coprime with K, f2 even; the smallest pair whose pi is a
    # permutation, skipping f1 = 1 so that the bank permutation moves with t
    for f1 in range(3, 512, 2):
        if math.gcd(f1, K) != 1:
            continue
        for f2 in range(2, 1024, 2):
            if is_permutation(K, f1, f2):
                return f1, f2
    raise ValueError(f"no QPP pair for K={K}")


_qpp_cache = {}


def qpp_coeffs(K):
    if not is_legal(K):
        raise ValueError(f"illegal K={K}")
    if K not in _qpp_cache:
        if K in QPP_TABLE:
            pair = QPP_TABLE[K]
        else:
            pair = _search_qpp(K)
        assert is_permutation(K, *pair), (K, pair)
        _qpp_cache[K] = pair
    return _qpp_cache[K]


# ADDRESS GENERATOR (BANK, WORD) RECURSION

def qpp_step(f1, f2, t):
    return f1 + f2 * (2 * t + 1)


def agen_sequence(K, f1, f2, step=qpp_step):
    # pi(t) kept as (bank, word) with bank = pi div S; the step d(t) is split
    # the same way, so mod K becomes a word adder with one conditional
    # subtract of S and a 3-bit bank adder
    S = K // 8
    c2 = (f2 * S) % 8
    bank, word = 0, 0
    c1 = f1 % 8
    out = []
    for t in range(S):
        out.append((bank, word, c1, c2))
        d = step(f1, f2, t) % K
        d_bank, d_word = divmod(d, S)
        word += d_word
        carry = 0
        if word >= S:
            word -= S
            carry = 1
        bank = (bank + d_bank + carry) % 8
        c1 = (c1 + 2 * f2) % 8
    return out


def bank_permutation(q, c1, c2):
    return [(q + c1 * j + c2 * j * j) % 8 for j in range(NUM_ENGINES)]


def check_agen(K, f1, f2, step=qpp_step):
    # returns a list of mismatches against pi computed directly
    S = K // 8
    p = pi_array(K, f1, f2)
    errors = []
    for t, (bank, word, c1, c2) in enumerate(agen_sequence(K, f1, f2, step)):
        if bank * S + word != p[t]:
            errors.append((t, "pi", bank * S + word, int(p[t])))
            continue
        perm = bank_permutation(bank, c1, c2)
        for j in range(NUM_ENGINES):
            n = int(p[j * S + t])
            if perm[j] != n // S or word != n % S:
                errors.append((t, "bank", j, perm[j], n // S))
    return errors


# TRELLIS

def _trellis():
    nxt = np.zeros((NUM_STATES, 2), dtype=np.int64)
    par = np.zeros((NUM_STATES, 2), dtype=np.int64)
    for s in range(NUM_STATES):
        s1, s2, s3 = (s >> 2) & 1, (s >> 1) & 1, s & 1
        for u in range(2):
            a = u ^ s2 ^ s3
            par[s, u] = a ^ s1 ^ s3
            nxt[s, u] = (a << 2) | (s1 << 1) | s2
    prev = np.zeros((NUM_STATES, 2), dtype=np.int64)
    for s in range(NUM_STATES):
        for u in range(2):
            prev[nxt[s, u], u] = s
    prev_par = np.array([[par[prev[sn, u], u] for u in range(2)]
                         for sn in range(NUM_STATES)], dtype=np.int64)
    return nxt, par, prev, prev_par


NEXT, PARITY, PREV, PREV_PARITY = _trellis()


def rsc_step(s, u):
    return int(NEXT[s, u]), int(PARITY[s, u])


def term_step(s):
    s1, s2, s3 = (s >> 2) & 1, (s >> 1) & 1, s & 1
    x = s2 ^ s3
    z = s1 ^ s3
    return (s1 << 1) | s2, x, z


# ENCODER AND CHANNEL

def encode(bits, K, f1, f2):
    # returns d0, d1, d2 of length K+4 (36.212 5.1.3.2)
    bits = np.asarray(bits, dtype=np.int64)
    assert bits.shape == (K,)
    perm = pi_array(K, f1, f2)
    inter = bits[perm]
    z1 = np.zeros(K, dtype=np.int64)
    z2 = np.zeros(K, dtype=np.int64)
    s1 = s2 = 0
    for k in range(K):
        s1, z1[k] = rsc_step(s1, int(bits[k]))
        s2, z2[k] = rsc_step(s2, int(inter[k]))
    tails = []
    for s in (s1, s2):
        for _ in range(3):
            s, x, z = term_step(s)
            tails += [x, z]
        assert s == 0
    d0 = np.concatenate([bits, tails[0::3]])
    d1 = np.concatenate([z1, tails[1::3]])
    d2 = np.concatenate([z2, tails[2::3]])
    return d0, d1, d2


def ebn0_sigma(ebn0_db, K):
    rate = K / (3 * K + 12)
    esn0 = 10 ** (ebn0_db / 10) * rate
    return math.sqrt(1 / (2 * esn0))


def channel(code_bits, ebn0_db, K, rng, scale=2.0):
    # BPSK (0 -> +1) over AWGN, LLR = 2y/sigma^2, scaled and clipped to 6 bits
    sigma = ebn0_sigma(ebn0_db, K)
    c = np.asarray(code_bits, dtype=np.int64)
    y = (1 - 2 * c) + sigma * rng.standard_normal(c.shape)
    llr = 2 * y / sigma ** 2
    return np.clip(np.rint(llr * scale), LLR_MIN, LLR_MAX).astype(np.int64)


def saturated_llr(code_bits):
    c = np.asarray(code_bits, dtype=np.int64)
    return np.where(c == 0, LLR_MAX, LLR_MIN).astype(np.int64)


# LLR BEATS

def _s6(v):
    v &= 0x3F
    return v - 64 if v >= 32 else v


def split_codeword(d0, d1, d2, K):
    ls, p1, p2 = d0[:K].copy(), d1[:K].copy(), d2[:K].copy()
    tail = []
    for m in range(4):
        tail += [int(d0[K + m]), int(d1[K + m]), int(d2[K + m])]
    return ls, p1, p2, tail


def pack_beats(ls, p1, p2, tail, K):
    S = K // 8
    beats = []
    for t in range(S):
        data = 0
        for lane in range(8):
            n = lane * S + t
            word = (int(ls[n]) & 0x3F) | ((int(p1[n]) & 0x3F) << 6) | ((int(p2[n]) & 0x3F) << 12)
            data |= word << (18 * lane)
        beats.append(data)
    data = 0
    for m in range(4):
        word = (tail[3 * m] & 0x3F) | ((tail[3 * m + 1] & 0x3F) << 6) | ((tail[3 * m + 2] & 0x3F) << 12)
        data |= word << (18 * m)
    beats.append(data)
    return beats


def unpack_beats(beats, K):
    S = K // 8
    assert len(beats) == S + 1
    ls = np.zeros(K, dtype=np.int64)
    p1 = np.zeros(K, dtype=np.int64)
    p2 = np.zeros(K, dtype=np.int64)
    for t in range(S):
        for lane in range(8):
            word = (beats[t] >> (18 * lane)) & 0x3FFFF
            n = lane * S + t
            ls[n] = _s6(word)
            p1[n] = _s6(word >> 6)
            p2[n] = _s6(word >> 12)
    tail = []
    for m in range(4):
        word = (beats[S] >> (18 * m)) & 0x3FFFF
        tail += [_s6(word), _s6(word >> 6), _s6(word >> 12)]
    return ls, p1, p2, tail


# MODULO METRICS

class MetricOverflow(AssertionError):
    pass


class _Metrics:
    # modulo values as the hardware holds them, plus an exact shadow used
    # to assert that every compare and every spread stays inside the range
    # where modulo compares are exact

    def __init__(self, bits, check):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.half = 1 << (bits - 1)
        self.check = check
        self.max_diff = 0
        self.max_spread = 0

    def signed(self, v):
        v = v & self.mask
        return np.where(v >= self.half, v - (1 << self.bits), v)

    def lift(self, m):
        # exact view of a modulo vector, relative to state 0
        return self.signed(m - m[..., :1])

    def select(self, c0, c1, e0, e1):
        take0 = self.signed(c0 - c1) >= 0
        m = np.where(take0, c0, c1) & self.mask
        if not self.check:
            return m, None
        d = e0 - e1
        dmax = int(np.max(np.abs(d))) if d.size else 0
        self.max_diff = max(self.max_diff, dmax)
        if dmax >= self.half:
            raise MetricOverflow(f"compare difference {dmax} >= {self.half} with {self.bits}-bit metrics")
        e = np.maximum(e0, e1)
        spread = int(np.max(e.max(axis=-1) - e.min(axis=-1))) if e.size else 0
        self.max_spread = max(self.max_spread, spread)
        if spread >= self.half:
            raise MetricOverflow(f"metric spread {spread} >= {self.half} with {self.bits}-bit metrics")
        return m, e

    def forward(self, m, e, A, Lp):
        # alpha_{i+1}(s') over the u = 0 and u = 1 branches into s'
        A = A[..., None]
        Lp = Lp[..., None]
        g0 = A + np.where(PREV_PARITY[:, 0] == 0, Lp, 0)
        g1 = np.where(PREV_PARITY[:, 1] == 0, Lp, 0)
        c0 = m[..., PREV[:, 0]] + g0
        c1 = m[..., PREV[:, 1]] + g1
        if self.check:
            return self.select(c0, c1, e[..., PREV[:, 0]] + g0, e[..., PREV[:, 1]] + g1)
        return self.select(c0, c1, None, None)

    def backward(self, m, e, A, Lp):
        A = A[..., None]
        Lp = Lp[..., None]
        g0 = A + np.where(PARITY[:, 0] == 0, Lp, 0)
        g1 = np.where(PARITY[:, 1] == 0, Lp, 0)
        c0 = m[..., NEXT[:, 0]] + g0
        c1 = m[..., NEXT[:, 1]] + g1
        if self.check:
            return self.select(c0, c1, e[..., NEXT[:, 0]] + g0, e[..., NEXT[:, 1]] + g1)
        return self.select(c0, c1, None, None)


def start_state(bits=METRIC_BITS):
    return [0] + [NEG & ((1 << bits) - 1)] * 7


def tail_metrics(tail_values, bits=METRIC_BITS):
    # tail_values: 12 LLRs, d0, d1, d2 of index K, then of K+1, K+2, K+3
    # (beat S, lanes 0..3); the first six terminate decoder 1, the rest decoder 2
    tail_values = [int(v) for v in tail_values]
    assert len(tail_values) == 12
    mask = (1 << bits) - 1
    result = []
    for half in range(2):
        v = tail_values[6 * half: 6 * half + 6]
        beta = [0] + [NEG] * 7
        for step in (2, 1, 0):
            lx, lz = v[2 * step], v[2 * step + 1]
            new = []
            for s in range(NUM_STATES):
                nxt, x, z = term_step(s)
                new.append(beta[nxt] + (lx if x == 0 else 0) + (lz if z == 0 else 0))
            beta = new
        assert max(beta) - min(beta) < (1 << (bits - 1))
        result.append([b & mask for b in beta])
    return result[0], result[1]


# SISO ENGINE

def window_bounds(S, W):
    nw = -(-S // W)
    return [(w * W, min((w + 1) * W, S)) for w in range(nw)]


def output_order(S, W):
    order = []
    for start, end in window_bounds(S, W):
        order += list(range(end - 1, start - 1, -1))
    return order


def engines_half(ls, la, lp, alpha_in, beta_in, W=WIN, metric_bits=METRIC_BITS, check=True, stats=None):
    # one half-iteration of E engines in lock step; arrays (E, S), metrics (E, 8)
    ls = np.asarray(ls, dtype=np.int64)
    la = np.asarray(la, dtype=np.int64)
    lp = np.asarray(lp, dtype=np.int64)
    E, S = ls.shape
    met = _Metrics(metric_bits, check)
    A = ls + la
    alpha_in = np.asarray(alpha_in, dtype=np.int64) & met.mask
    beta_in = np.asarray(beta_in, dtype=np.int64) & met.mask

    # forward over the whole segment
    alpha = np.zeros((E, S + 1, NUM_STATES), dtype=np.int64)
    m = alpha_in
    e = met.lift(m) if check else None
    alpha[:, 0] = m
    for t in range(S):
        m, e = met.forward(m, e, A[:, t], lp[:, t])
        alpha[:, t + 1] = m

    bounds = window_bounds(S, W)
    nw = len(bounds)
    starts = np.array([b[0] for b in bounds])
    ends = np.array([b[1] for b in bounds])

    # dummy backward over windows 1..nw-1, one per window 0..nw-2
    start_m = np.zeros((E, nw, NUM_STATES), dtype=np.int64)
    start_m[:, nw - 1] = beta_in
    if nw > 1:
        m = np.zeros((E, nw - 1, NUM_STATES), dtype=np.int64)
        m[:, -1] = beta_in
        e = met.lift(m) if check else None
        m, e = _backward_windows(met, m, e, A, lp, starts[1:], ends[1:], W)
        start_m[:, :nw - 1] = m

    # backward and LLR of every window
    m = start_m
    e = met.lift(m) if check else None
    beta_used = np.zeros((E, S, NUM_STATES), dtype=np.int64)
    m, e = _backward_windows(met, m, e, A, lp, starts, ends, W, beta_used)
    beta_out = m[:, 0]
    alpha_out = alpha[:, S]

    # LLR
    an = met.signed(alpha[:, :S] - alpha[:, :S, :1])
    bn = met.signed(beta_used - beta_used[..., :1])
    lpx = lp[..., None]
    m0 = an + np.where(PARITY[:, 0] == 0, lpx, 0) + bn[..., NEXT[:, 0]]
    m1 = an + np.where(PARITY[:, 1] == 0, lpx, 0) + bn[..., NEXT[:, 1]]
    raw = m0.max(axis=-1) - m1.max(axis=-1)
    assert np.all(np.abs(m0) < 4096) and np.all(np.abs(m1) < 4096) and np.all(np.abs(raw) < 4096)
    le = np.clip((3 * raw) >> 2, EXT_MIN, EXT_MAX)
    hard = (raw + A < 0).astype(np.int64)

    if stats is not None:
        stats["max_diff"] = max(stats.get("max_diff", 0), met.max_diff)
        stats["max_spread"] = max(stats.get("max_spread", 0), met.max_spread)
    return le, hard, alpha_out, beta_out


def _backward_windows(met, m, e, A, lp, starts, ends, W, beta_used=None):
    # every window steps down from its own end at once; a short window
    # simply stops early and holds its metrics
    E = A.shape[0]
    rows = np.arange(E)[:, None]
    for r in range(W):
        pos = ends - 1 - r
        active = pos >= starts
        if not active.any():
            break
        p = np.maximum(pos, 0)
        if beta_used is not None:
            beta_used[:, p[active]] = m[:, active]
        nm, ne = met.backward(m, e, A[rows, p[None, :]], lp[rows, p[None, :]])
        act = active[None, :, None]
        m = np.where(act, nm, m)
        if e is not None:
            e = np.where(act, ne, e)
    return m, e


def siso_half(ls, la, lp, alpha_in, beta_in, W=WIN, metric_bits=METRIC_BITS, check=True):
    S = len(ls)
    assert len(la) == S and len(lp) == S and len(alpha_in) == 8 and len(beta_in) == 8
    le, hard, alpha_out, beta_out = engines_half(
        [ls], [la], [lp], [alpha_in], [beta_in], W, metric_bits, check)
    return {
        "le": [int(v) for v in le[0]],
        "hard": [int(v) for v in hard[0]],
        "out_order": output_order(S, W),
        "alpha_out": [int(v) for v in alpha_out[0]],
        "beta_out": [int(v) for v in beta_out[0]],
    }


# BLOCK DECODER

def decode_block(llr, K, f1, f2, I, W=WIN, metric_bits=METRIC_BITS, check=True, stats=None, history=None):
    # llr: the block's S+1 beats (ints), or (ls, p1, p2, tail) with p2 in
    # interleaved order and tail as for tail_metrics
    assert is_legal(K) and 1 <= I <= 8
    S = K // 8
    if isinstance(llr, (list, tuple)) and len(llr) == S + 1 and all(isinstance(b, int) for b in llr):
        ls, p1, p2, tail = unpack_beats(llr, K)
    else:
        ls, p1, p2, tail = llr
    ls = np.asarray(ls, dtype=np.int64)
    p1 = np.asarray(p1, dtype=np.int64)
    p2 = np.asarray(p2, dtype=np.int64)
    mask = (1 << metric_bits) - 1

    perm = pi_array(K, f1, f2)
    natural = np.arange(K, dtype=np.int64)
    tails = tail_metrics(tail, metric_bits)
    start = np.array(start_state(metric_bits), dtype=np.int64)

    ext = np.zeros(K, dtype=np.int64)
    bits = np.zeros(K, dtype=np.int64)
    alpha_store = [np.zeros((8, 8), dtype=np.int64) for _ in range(2)]
    beta_store = [np.zeros((8, 8), dtype=np.int64) for _ in range(2)]

    for h in range(1, 2 * I + 1):
        dec = (h - 1) % 2
        idx = (natural if dec == 0 else perm).reshape(8, S)
        lp = (p1 if dec == 0 else p2).reshape(8, S)
        alpha_in = np.empty((8, 8), dtype=np.int64)
        alpha_in[0] = start
        alpha_in[1:] = alpha_store[dec][:7]
        beta_in = np.empty((8, 8), dtype=np.int64)
        beta_in[:7] = beta_store[dec][1:]
        beta_in[7] = tails[dec]
        le, hard, alpha_out, beta_out = engines_half(
            ls[idx], ext[idx], lp, alpha_in, beta_in & mask, W, metric_bits, check, stats)
        alpha_store[dec] = alpha_out
        beta_store[dec] = beta_out
        if history is not None:
            history.append({"h": h, "alpha_in": alpha_in.copy(), "beta_in": beta_in.copy(),
                            "le": le.copy(), "hard": hard.copy()})
        if h < 2 * I:
            ext[idx.reshape(-1)] = le.reshape(-1)
        else:
            bits[idx.reshape(-1)] = hard.reshape(-1)
    return [int(b) for b in bits]


def output_beats(bits):
    K = len(bits)
    return [sum(int(bits[8 * n + k]) << k for k in range(8)) for n in range(K // 8)]
