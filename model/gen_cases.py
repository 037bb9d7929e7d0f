import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tdec_model as tm  # noqa: E402

# File formats (all hex lines without prefix, most significant digit first)
#
# NAME.in.hex   one LLR beat a line, 45 digits = 180 bits
#               {3'b0, f2[9:0], f1[8:0], size[12:0], first, data[143:0]};
#               size, f1 and f2 are set on header beats only (zero elsewhere).
#               Last line: 45 'f' digits.
# NAME.out.hex  one output beat a line, 3 digits = 12 bits
#               {2'b0, dont_care, last, data[7:0]}; dont_care = 1 marks a block
#               whose bits are meaningless (f1 = f2 = 0), where only the beat
#               count and last are checked. Last line: fff.
# NAME.txt      summary: one line per input item, then the expected counters.
# qpp_table.hex one line per legal K in increasing order, 8 digits = 32 bits
#               {K[12:0], f1[8:0], f2[9:0]}, the pair used by the address
#               generator test. Last line: ffffffff.

END_IN = "f" * 45
END_OUT = "fff"

SNR_DEFAULT = {40: 3.0, 48: 3.0, 104: 2.5, 512: 1.5, 1008: 1.2, 1504: 1.2, 4736: 1.0, 6144: 1.0}


def beat_line(data, first=0, K=0, f1=0, f2=0):
    value = (f2 << 167) | (f1 << 158) | (K << 145) | (first << 144) | data
    assert value < 1 << 177
    return f"{value:045x}"


def out_line(data, last, dont_care=0):
    return f"{(dont_care << 9) | (last << 8) | data:03x}"


def random_beats(rng, count):
    return [int.from_bytes(rng.bytes(18), "little") for _ in range(count)]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.items = 0
        self.in_lines = []
        self.out_lines = []
        self.summary = []
        self.counters = {"BLOCKS": 0, "HDR_REJECT": 0, "BEAT_DROP": 0, "ABORTED": 0}
        self.stats = {}

    def rng(self):
        self.items += 1
        return np.random.default_rng([self.seed, self.items])

    def block(self, K, I, ebn0=None, saturated=False, f1=None, f2=None, cut=None):
        # a coded block; cut = number of beats sent before it is aborted
        rng = self.rng()
        typed_f1, typed_f2 = tm.qpp_coeffs(K)
        f1 = typed_f1 if f1 is None else f1
        f2 = typed_f2 if f2 is None else f2
        dont_care = (f1, f2) != (typed_f1, typed_f2)
        bits = rng.integers(0, 2, K)
        code = tm.encode(bits, K, typed_f1, typed_f2)
        if saturated:
            llr = [tm.saturated_llr(d) for d in code]
            source = "saturated +31/-32"
        else:
            ebn0 = SNR_DEFAULT[K] if ebn0 is None else ebn0
            llr = [tm.channel(d, ebn0, K, rng) for d in code]
            source = f"Eb/N0 {ebn0:.1f} dB"
        beats = tm.pack_beats(*tm.split_codeword(*llr, K), K)

        if cut is not None:
            beats = beats[:cut]
            self.counters["ABORTED"] += 1
            result = f"aborted after {cut} beats, no output"
        elif dont_care:
            for n in range(K // 8):
                self.out_lines.append(out_line(0, int(n == K // 8 - 1), 1))
            self.counters["BLOCKS"] += 1
            result = "output beats only (dont_care)"
        else:
            decoded = tm.decode_block(beats, K, f1, f2, I, stats=self.stats)
            errors = int(np.sum(np.array(decoded) != bits))
            out = tm.output_beats(decoded)
            for n, byte in enumerate(out):
                self.out_lines.append(out_line(byte, int(n == len(out) - 1)))
            self.counters["BLOCKS"] += 1
            result = f"{errors} bit errors against the source"

        for t, data in enumerate(beats):
            self.in_lines.append(beat_line(data, int(t == 0), K, f1, f2) if t == 0 else beat_line(data))
        self.summary.append(f"block     K={K} f1={f1} f2={f2} I={I} beats={len(beats)} "
                            f"{source}: {result}")

    def illegal_header(self, K, extra):
        rng = self.rng()
        data = random_beats(rng, extra + 1)
        self.in_lines.append(beat_line(data[0], 1, K, 3, 10))
        self.in_lines += [beat_line(d) for d in data[1:]]
        self.counters["HDR_REJECT"] += 1
        self.summary.append(f"reject    K={K} f1=3 f2=10 header and {extra} more beats, all consumed")

    def stray_beats(self, count):
        rng = self.rng()
        self.in_lines += [beat_line(d) for d in random_beats(rng, count)]
        self.counters["BEAT_DROP"] += count
        self.summary.append(f"drop      {count} beats without first")

    def write(self, folder):
        base = os.path.join(folder, self.name)
        with open(base + ".in.hex", "w") as f:
            f.write("\n".join(self.in_lines + [END_IN]) + "\n")
        with open(base + ".out.hex", "w") as f:
            f.write("\n".join(self.out_lines + [END_OUT]) + "\n")
        with open(base + ".txt", "w") as f:
            f.write(f"case {self.name} (written by model/gen_cases.py, seed {self.seed}, W {tm.WIN})\n\n")
            f.write("\n".join(self.summary) + "\n\n")
            for key, value in self.counters.items():
                f.write(f"expect    {key}={value}\n")
            f.write(f"\ninput beats {len(self.in_lines)}, output beats {len(self.out_lines)}\n")
            if self.stats:
                f.write(f"largest metric compare difference {self.stats['max_diff']}, "
                        f"largest metric spread {self.stats['max_spread']} (11-bit limit 1024)\n")


# CASE LIST

def build_cases():
    cases = []

    c = Case("workload", 101)
    for _ in range(3):
        c.block(6144, 6)
    cases.append(c)

    c = Case("small", 102)
    for K in (40, 48, 104):
        c.block(K, 6)
    cases.append(c)

    c = Case("mid", 103)
    for K in (512, 1008, 1504):
        c.block(K, 6)
    cases.append(c)

    c = Case("big_small", 104)
    c.block(4736, 6)
    c.block(40, 6)
    cases.append(c)

    c = Case("iter", 105)
    c.block(1008, 6)
    c.block(1008, 3)
    c.block(104, 1)
    c.block(104, 8)
    cases.append(c)

    c = Case("saturated", 106)
    c.block(512, 6, saturated=True)
    c.block(40, 6)
    cases.append(c)

    c = Case("malformed", 107)
    c.illegal_header(44, 6)
    c.block(40, 6)
    c.stray_beats(2)
    c.block(104, 6, cut=5)
    c.block(104, 6)
    c.block(6144, 6, f1=0, f2=0)
    c.stray_beats(3)
    c.block(48, 6)
    cases.append(c)

    c = Case("reset", 108)
    for _ in range(4):
        c.block(104, 6)
    cases.append(c)
    return cases


def write_qpp_table(folder):
    lines = []
    for K in tm.LEGAL_SIZES:
        f1, f2 = tm.qpp_coeffs(K)
        lines.append(f"{(K << 19) | (f1 << 10) | f2:08x}")
    with open(os.path.join(folder, "qpp_table.hex"), "w") as f:
        f.write("\n".join(lines + ["ffffffff"]) + "\n")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    os.makedirs(folder, exist_ok=True)
    for case in build_cases():
        case.write(folder)
        print(f"{case.name}: {len(case.in_lines)} input beats, {len(case.out_lines)} output beats")
    write_qpp_table(folder)


if __name__ == "__main__":
    main()
