#!/usr/bin/env python3
# fft bit-exact model

import argparse
import cmath
import math
import random
import re
import sys


class RangeError(Exception):
    pass


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bit(value, index):
    return (value >> index) & 1


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_pair(exponent, span, width):
    scale = 1 << (width - 1)
    angle = 2.0 * math.pi * exponent / span
    return (math.floor(scale * math.cos(angle) + 0.5),
            math.floor(scale * math.sin(angle) + 0.5))


class FftModel:
    def __init__(self, log2_points, width):
        # Keep to what the widest macro holds, since the RTL drops bits above 34
        if 2 * width > 34:
            raise ValueError("2*WIDTH must not exceed 34, the word of fakeram7_256x34")
        self.log2_points = log2_points
        self.width = width
        self.points = 1 << log2_points
        self.half_scale = 1 << (width - 1)
        self.tables = {}

    def identity(self):
        return 0x46460000 + 256 * self.log2_points + self.width

    def rotators(self):
        return [t for t in range(self.log2_points) if t % 2 == 1 and t < self.log2_points - 1]

    def table(self, span):
        if span not in self.tables:
            self.tables[span] = [twiddle_pair(e, span, self.width) for e in range(span)]
        return self.tables[span]

    def check_range(self, values, where):
        low, high = -self.half_scale, self.half_scale - 1
        for index, (re_part, im_part) in enumerate(values):
            if not (low <= re_part <= high and low <= im_part <= high):
                raise RangeError(f"{where}: v[{index}] = ({re_part}, {im_part}) leaves {self.width} bits")

    def butterfly(self, v, t):
        L = self.log2_points
        H = 1 << (L - 1 - t)
        s = 2 if t == 0 else 1
        for b in range(0, self.points, 2 * H):
            for j in range(H):
                p = v[b + j]
                q = v[b + j + H]
                if t % 2 == 1 and bit(b, L - t):
                    q = (q[1], -q[0])
                v[b + j] = (rnd(p[0] + q[0], s), rnd(p[1] + q[1], s))
                v[b + j + H] = (rnd(p[0] - q[0], s), rnd(p[1] - q[1], s))

    def twiddle(self, v, t):
        L, W = self.log2_points, self.width
        S = 1 << (L + 1 - t)
        pairs = self.table(S)
        for m in range(self.points):
            k1 = bit(m, L - t)
            k2 = bit(m, L - 1 - t)
            n = m % (1 << (L - 1 - t))
            C, D = pairs[n * (k1 + 2 * k2)]
            re_part, im_part = v[m]
            v[m] = (rnd(re_part * C + im_part * D, W - 1), rnd(im_part * C - re_part * D, W - 1))

    def transform(self, samples):
        if len(samples) != self.points:
            raise ValueError(f"a frame has {self.points} samples, got {len(samples)}")
        self.check_range(samples, "input")
        v = list(samples)
        for t in range(self.log2_points):
            self.butterfly(v, t)
            self.check_range(v, f"butterfly {t}")
            if t % 2 == 1 and t < self.log2_points - 1:
                self.twiddle(v, t)
                self.check_range(v, f"twiddle after butterfly {t}")
        return [v[reverse_bits(k, self.log2_points)] for k in range(self.points)]

    def reference(self, samples):
        scale = 2 * self.points
        result = []
        for k in range(self.points):
            total = 0j
            for n, (re_part, im_part) in enumerate(samples):
                total += complex(re_part, im_part) * cmath.exp(-2j * math.pi * k * n / self.points)
            result.append(total / scale)
        return result

    def pack(self, sample):
        mask = (1 << self.width) - 1
        return ((sample[1] & mask) << self.width) | (sample[0] & mask)

    def unpack(self, word):
        mask = (1 << self.width) - 1

        def signed(value):
            return value - (1 << self.width) if value >> (self.width - 1) else value

        return (signed(word & mask), signed((word >> self.width) & mask))


def read_rtl_table(path, span_log2, width):
    with open(path) as source:
        text = source.read()
    block = re.search(rf"SPAN_LOG2 == {span_log2} && WIDTH == {width}\) begin(.*?)endcase", text, re.S)
    if not block:
        raise LookupError(f"{path} has no table for SPAN_LOG2 {span_log2} and WIDTH {width}")
    mask = (1 << (width + 1)) - 1

    def signed(part):
        return part - (1 << (width + 1)) if part >> width else part

    entries = {}
    for exponent, word in re.findall(r"\d+'d(\d+): entry = \d+'h([0-9a-fA-F]+);", block.group(1)):
        value = int(word, 16)
        entries[int(exponent)] = (signed((value >> (width + 1)) & mask), signed(value & mask))
    return entries


def self_test(model, frames, rtl_table, seed):
    failures = 0
    L, W = model.log2_points, model.width
    print(f"model {L}:{W}: identity 0x{model.identity():08X}, {len(model.rotators())} twiddle multipliers")

    # Compare the twiddle pairs with the RTL's table
    if rtl_table:
        for t in model.rotators():
            span = 1 << (L + 1 - t)
            listed = read_rtl_table(rtl_table, L + 1 - t, W)
            used = {n * (k1 + 2 * k2) for n in range(span // 4) for k1 in (0, 1) for k2 in (0, 1)}
            wrong = [e for e in sorted(used) if listed.get(e) != model.table(span)[e]]
            state = "FAIL" if wrong else "ok"
            print(f"  twiddle span {span}: {len(used)} exponents against the RTL table: {state}")
            if wrong:
                failures += 1
                print(f"    first mismatch at exponent {wrong[0]}: model {model.table(span)[wrong[0]]}, RTL {listed.get(wrong[0])}")

    # Compare frames with the exact transform divided by 2N
    generator = random.Random(seed)
    low, high = -model.half_scale, model.half_scale - 1
    worst = 0.0
    for frame in range(frames):
        samples = [(generator.randint(low, high), generator.randint(low, high)) for _ in range(model.points)]
        if frame == 0:
            samples = [(low, low)] * model.points
        bins = model.transform(samples)
        exact = model.reference(samples)
        error = max(abs(complex(*got) - want) for got, want in zip(bins, exact))
        worst = max(worst, error)
    # Allow about half an LSB for each of the L roundings and two more for the twiddles
    limit = 0.5 * (L + 2)
    state = "FAIL" if worst > limit else "ok"
    print(f"  {frames} frames against the exact transform: worst error {worst:.2f} LSB (limit {limit:.1f}): {state}")
    if worst > limit:
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the fft block")
    parser.add_argument("config", help="LOG2_POINTS:WIDTH, for example 10:16")
    parser.add_argument("--self-test", type=int, metavar="FRAMES", default=0,
                        help="check FRAMES frames against the exact transform")
    parser.add_argument("--rtl-table", help="fft_twiddle.sv to compare the twiddle pairs with")
    parser.add_argument("--input", help="file of hex words {im, re}, one sample a line; prints the bins")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    log2_points, width = (int(part) for part in arguments.config.split(":"))
    model = FftModel(log2_points, width)

    if arguments.input:
        with open(arguments.input) as source:
            words = [int(line.split("//")[0], 16) for line in source if line.split("//")[0].strip()]
        if len(words) % model.points:
            sys.exit(f"model: {len(words)} samples is not a whole number of {model.points}-point frames")
        for start in range(0, len(words), model.points):
            frame = [model.unpack(word) for word in words[start:start + model.points]]
            for sample in model.transform(frame):
                print(f"{model.pack(sample):0{(2 * width + 3) // 4}x}")
        return 0

    failures = self_test(model, arguments.self_test, arguments.rtl_table, arguments.seed)
    print(f"model {arguments.config}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
