#!/usr/bin/env python3
"""Write tail beat vectors and the expected termination metrics of both decoders."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from tdec_model import tail_metrics  # noqa: E402


def pack(values, bits):
    word = 0
    for i, v in enumerate(values):
        word |= (v & ((1 << bits) - 1)) << (bits * i)
    return word


def main():
    out = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 2000
    rng = random.Random(7)
    lines = []
    corners = [[31] * 12, [-32] * 12, [0] * 12, [31, -32] * 6, [-32, 31] * 6]
    for n in range(count):
        values = corners[n] if n < len(corners) else [rng.randint(-32, 31) for _ in range(12)]
        first, second = tail_metrics(values)
        lines.append("%018x %022x %022x" % (pack(values, 6), pack(first, 11), pack(second, 11)))
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
