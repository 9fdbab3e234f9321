#!/usr/bin/env python3
# ldpc bit-exact model

import argparse
import math
import random
import sys

LAYERS = 4
COLUMNS = 16
LLR_LIMIT = 15
APP_LIMIT = 63
MAGNITUDE_LIMIT = 15

# APP bank maps, and the pending stalls, bank stalls and cycles of one iteration of each
BANK_BITS = (0, 3)
EXPECTED_STALLS = {0: (15, 0, 89), 3: (15, 18, 107)}

# First read, last read, first write and last write of each layer, by bank map
LAYER_TABLES = {
    0: [(0, 13, 18, 31), (19, 32, 37, 50), (38, 51, 56, 69), (57, 70, 75, 88)],
    3: [(0, 13, 18, 31), (25, 38, 43, 56), (50, 63, 68, 81), (75, 88, 93, 106)],
}


def saturate(value, limit):
    return max(-limit, min(limit, value))


def decision(value):
    return 1 if value < 0 else 0


class Code:
    def __init__(self, lift):
        if lift < COLUMNS or any(lift % d == 0 for d in range(2, int(math.isqrt(lift)) + 1)):
            raise ValueError(f"Z = {lift} must be a prime of at least {COLUMNS}")
        self.lift = lift
        self.length = COLUMNS * lift
        self.columns = [[c for c in range(COLUMNS) if self.present(j, c)] for j in range(LAYERS)]
        self.rows = [self.row(j, r) for j in range(LAYERS) for r in range(lift)]
        self.rank, self.pivots, self.reduced = self.eliminate()
        pivot_set = set(self.pivots)
        self.information = [n for n in range(self.length) if n not in pivot_set]
        self.dimension = len(self.information)

    @staticmethod
    def present(j, c):
        return (j + c) % 8 != 7

    def shift(self, j, c):
        return (j * c) % self.lift

    def variable(self, j, c, r):
        return c * self.lift + (r + self.shift(j, c)) % self.lift

    def row(self, j, r):
        word = 0
        for c in self.columns[j]:
            word |= 1 << self.variable(j, c, r)
        return word

    def four_cycles(self):
        seen = {}
        found = []
        for index, word in enumerate(self.rows):
            ones = [n for n in range(self.length) if word >> n & 1]
            for a in range(len(ones)):
                for b in range(a + 1, len(ones)):
                    pair = (ones[a], ones[b])
                    if pair in seen:
                        found.append((seen[pair], index, pair))
                    else:
                        seen[pair] = index
        return found

    # Reduce H to row echelon form over GF(2)
    def eliminate(self):
        rows = list(self.rows)
        pivots = []
        rank = 0
        for n in range(self.length):
            bit = 1 << n
            found = next((i for i in range(rank, len(rows)) if rows[i] & bit), None)
            if found is None:
                continue
            rows[rank], rows[found] = rows[found], rows[rank]
            for i in range(len(rows)):
                if i != rank and rows[i] & bit:
                    rows[i] ^= rows[rank]
            pivots.append(n)
            rank += 1
        return rank, pivots, rows[:rank]

    # Solve each pivot bit from the information bits of its reduced row
    def encode(self, information_bits):
        if len(information_bits) != self.dimension:
            raise ValueError(f"K = {self.dimension} information bits expected")
        word = 0
        for n, value in zip(self.information, information_bits):
            word |= value << n
        for pivot, row in zip(self.pivots, self.reduced):
            if bin(row & word).count("1") & 1:
                word |= 1 << pivot
        return [word >> n & 1 for n in range(self.length)]

    def syndrome(self, bits):
        word = sum(value << n for n, value in enumerate(bits))
        return [bin(row & word).count("1") & 1 for row in self.rows]


class Channel:
    def __init__(self, rate, ebn0_db, scale, seed):
        self.sigma = math.sqrt(1.0 / (2.0 * rate * 10 ** (ebn0_db / 10.0)))
        self.scale = scale
        self.generator = random.Random(seed)

    def quantize(self, llr):
        return saturate(math.floor(llr * self.scale + 0.5), LLR_LIMIT)

    def transmit(self, bits):
        llrs = []
        for value in bits:
            y = (1.0 - 2.0 * value) + self.generator.gauss(0.0, self.sigma)
            llrs.append(self.quantize(2.0 * y / (self.sigma * self.sigma)))
        return llrs


class Result:
    def __init__(self, bits, iterations, passed, history):
        self.bits = bits
        self.iterations = iterations
        self.passed = passed
        self.history = history


class Decoder:
    def __init__(self, code):
        self.code = code

    def decode(self, llrs, max_iterations=8, offset=1):
        code = self.code
        Z = code.lift
        if not 0 <= max_iterations <= 15 or not 0 <= offset <= 3:
            raise ValueError("max_iterations is 0..15 and offset 0..3")
        if any(not -16 <= value <= LLR_LIMIT for value in llrs):
            raise ValueError("an input LLR lies outside -16..15")

        # Take a CONTROL value of 0 as one iteration
        max_iterations = max(max_iterations, 1)

        # Load the channel values, an input of -16 taken as -15
        app = [saturate(value, LLR_LIMIT) for value in llrs]

        # Compressed check messages per layer and lane, signs per edge
        minimum1 = [[0] * Z for _ in range(LAYERS)]
        minimum2 = [[0] * Z for _ in range(LAYERS)]
        least = [[0] * Z for _ in range(LAYERS)]
        signs = [[[0] * Z for _ in code.columns[j]] for j in range(LAYERS)]

        history = []
        iteration = 0
        passed = False
        while iteration < max_iterations:
            first = iteration == 0
            iteration += 1
            satisfied = True
            flips = 0

            for j in range(LAYERS):
                columns = code.columns[j]
                for r in range(Z):
                    parity = 0
                    search1, search2, index, product = MAGNITUDE_LIMIT, MAGNITUDE_LIMIT, 0, 0
                    values = []

                    # Read and search
                    for k, c in enumerate(columns):
                        n = code.variable(j, c, r)
                        parity ^= decision(app[n])
                        if first:
                            old = 0
                        else:
                            magnitude = minimum2[j][r] if k == least[j][r] else minimum1[j][r]
                            magnitude = max(magnitude - offset, 0)
                            old = -magnitude if signs[j][k][r] else magnitude
                        q = saturate(app[n] - old, APP_LIMIT)
                        m = min(abs(q), MAGNITUDE_LIMIT)
                        if m < search1:
                            search2, search1, index = search1, m, k
                        elif m < search2:
                            search2 = m
                        product ^= q < 0
                        values.append((n, q))
                    if parity:
                        satisfied = False

                    # Write back
                    for k, (n, q) in enumerate(values):
                        magnitude = max((search2 if k == index else search1) - offset, 0)
                        sign = product ^ (q < 0)
                        new = -magnitude if sign else magnitude
                        updated = saturate(q + new, APP_LIMIT)
                        if decision(updated) != decision(app[n]):
                            flips += 1
                        app[n] = updated
                        signs[j][k][r] = int(sign)
                    minimum1[j][r], minimum2[j][r], least[j][r] = search1, search2, index

            history.append((satisfied, flips))
            if satisfied and flips == 0:
                passed = True
                break
        return Result([decision(value) for value in app], iteration, passed, history)


class Schedule:
    def __init__(self, layers, depth=5, bank_bit=0):
        self.layers = layers
        self.depth = depth
        self.bank_bit = bank_bit

    # Place column c in the APP bank of its bit bank_bit, at the address of its other bits
    def bank(self, c):
        return c >> self.bank_bit & 1

    def address(self, c):
        below = (1 << self.bank_bit) - 1
        return (c >> 1) & ~below | c & below

    # Issue every read and write of one iteration from cycle 0
    def iteration(self):
        reads, writes, table = [], {}, []
        pending_stalls = bank_stalls = inner_stalls = 0
        written = {}
        t = -1
        for j, columns in enumerate(self.layers):
            for k, c in enumerate(columns):
                t += 1
                while True:
                    if written.get(c, -1) >= t:
                        pending_stalls += 1
                    elif t in writes and self.bank(writes[t][1]) == self.bank(c):
                        bank_stalls += 1
                    else:
                        break
                    inner_stalls += k > 0
                    t += 1
                reads.append((t, j, c))
            first_write = t + self.depth
            for k, c in enumerate(columns):
                writes[first_write + k] = (j, c)
                written[c] = first_write + k
            first_read = next(cycle for cycle, layer, _ in reads if layer == j)
            table.append((first_read, t, first_write, first_write + len(columns) - 1))

        # Start the next iteration one cycle after the last write
        return {"reads": reads, "writes": writes, "table": table, "pending": pending_stalls,
                "bank": bank_stalls, "inner": inner_stalls, "cycles": table[-1][3] + 1}

    # Count a frame from the copy's first read to the last output FIFO write, both included
    def frame(self, iterations):
        one = self.iteration()
        copy = COLUMNS + 1
        readout = COLUMNS + 1
        return {"cycles": copy + iterations * one["cycles"] + readout, "iteration_cycles": one["cycles"],
                "pending": iterations * one["pending"], "bank": iterations * one["bank"]}


def pack_input(code, llrs, c):
    word = 0
    for v in range(code.lift):
        word |= (llrs[c * code.lift + v] & 0x1F) << (5 * v)
    return word


def pack_output(code, result, c):
    word = 0
    for v in range(code.lift):
        word |= result.bits[c * code.lift + v] << v
    return (int(result.passed) << (code.lift + 4)) | (result.iterations << code.lift) | word


def self_test(lift, frames, ebn0_db, scale, seed):
    failures = 0

    def check(condition, message):
        nonlocal failures
        print(f"  {message}: {'ok' if condition else 'FAIL'}")
        if not condition:
            failures += 1

    code = Code(lift)
    rate = code.dimension / code.length
    print(f"model Z = {lift}: N = {code.length}, rank {code.rank}, K = {code.dimension}, rate {rate:.4f}")

    # Check the rank and the lifted matrix for 4-cycles
    check(code.rank == LAYERS * lift, f"H has full rank {LAYERS * lift}")
    cycles = code.four_cycles()
    check(not cycles, f"no 4-cycle in the lifted H ({len(code.rows)} rows, {len(cycles)} found)")

    # Encode random frames and check every parity
    generator = random.Random(seed)
    words = []
    for _ in range(frames):
        words.append(code.encode([generator.getrandbits(1) for _ in range(code.dimension)]))
    check(all(not any(code.syndrome(word)) for word in words), f"H c = 0 for {frames} encoded codewords")

    # Decode clean codewords
    decoder = Decoder(code)
    clean = []
    for word in words:
        llrs = [(-1 if value else 1) * generator.randint(1, LLR_LIMIT) for value in word]
        clean.append(decoder.decode(llrs, 8, 1))
    check(all(r.iterations == 1 and r.passed and r.bits == w for r, w in zip(clean, words)),
          f"{frames} clean codewords decode in one iteration with pass 1")

    # Decode noisy frames
    channel = Channel(rate, ebn0_db, scale, seed)
    counts = []
    good = 0
    for word in words:
        result = decoder.decode(channel.transmit(word), 8, 1)
        counts.append(result.iterations)
        good += result.passed and result.bits == word
    check(good == frames, f"{good} of {frames} noisy frames at Eb/N0 {ebn0_db} dB decode to the sent codeword "
          f"(iterations {min(counts)} to {max(counts)}, mean {sum(counts) / frames:.2f})")

    # Check the APP bank maps
    for bank_bit in BANK_BITS:
        schedule = Schedule(code.columns, bank_bit=bank_bit)
        places = {(schedule.bank(c), schedule.address(c)) for c in range(COLUMNS)}
        check(len(places) == COLUMNS and max(address for _, address in places) < COLUMNS // 2,
              f"BANK_BIT {bank_bit}: every column has its own word of 8 in its bank")

    # Count the stalls of the base matrix for each bank map
    for bank_bit in BANK_BITS:
        schedule = Schedule(code.columns, bank_bit=bank_bit)
        one = schedule.iteration()
        pending, bank, cycles = EXPECTED_STALLS[bank_bit]
        print(f"  schedule, BANK_BIT {bank_bit}: P = {schedule.depth}, T = {one['cycles']} cycles an iteration, "
              f"stalls an iteration: {one['pending']} pending column, {one['bank']} bank")
        for j, (first_read, last_read, first_write, last_write) in enumerate(one["table"]):
            print(f"    layer {j}: reads S+{first_read} to S+{last_read}, writes S+{first_write} to S+{last_write}")
        for iterations in (1, 4, 8, 15):
            figures = schedule.frame(iterations)
            print(f"    frame of {iterations} iterations: {figures['cycles']} decode cycles, "
                  f"{figures['pending']} pending and {figures['bank']} bank stalls")
        check((one["pending"], one["bank"], one["cycles"]) == (pending, bank, cycles),
              f"BANK_BIT {bank_bit}: {one['pending']} pending and {one['bank']} bank stalls, T = {one['cycles']} "
              f"(expected {pending}, {bank} and {cycles})")
        check(one["inner"] == 0, f"BANK_BIT {bank_bit}: no read waits inside a layer ({one['inner']} stalls)")
        formula = all(schedule.frame(n)["cycles"] == 2 * COLUMNS + 2 + n * one["cycles"] for n in range(1, 16))
        check(one["cycles"] == LAYERS * (14 + schedule.depth) + 14 - 1 + one["bank"] and formula,
              f"BANK_BIT {bank_bit}: C(n) = {2 * COLUMNS + 2} + {one['cycles']} n for n = 1 to 15")
        check(one["table"] == LAYER_TABLES[bank_bit],
              f"BANK_BIT {bank_bit}: layer reads and writes as in the schedule table")

    # Show that the refused maps hold reads inside a layer
    inner = [Schedule(code.columns, bank_bit=bank_bit).iteration()["inner"] for bank_bit in (1, 2)]
    check(all(inner), f"BANK_BIT 1 and 2 hold reads inside a layer ({inner[0]} and {inner[1]} stalls)")

    # Count bank stalls where a read meets the previous layer's write in its bank
    conflict = Schedule([[0, 1, 2, 3], [0, 4]]).iteration()
    issued = [cycle for cycle, _, _ in conflict["reads"]]
    check(issued == [0, 1, 2, 3, 9, 11] and conflict["pending"] == 5 and conflict["bank"] == 1,
          f"layers [0 1 2 3] then [0 4]: reads at {issued}, {conflict['pending']} pending and "
          f"{conflict['bank']} bank stalls (expected 0 1 2 3 9 11, 5 and 1)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the ldpc block")
    parser.add_argument("--lift", type=int, default=23, help="circulant size Z")
    parser.add_argument("--self-test", type=int, metavar="FRAMES", default=0,
                        help="check FRAMES clean and noisy frames")
    parser.add_argument("--ebn0", type=float, default=4.0, help="Eb/N0 in dB of the noisy frames")
    parser.add_argument("--scale", type=float, default=2.0, help="LLR quantizer scale")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.self_test:
        failures = self_test(arguments.lift, arguments.self_test, arguments.ebn0, arguments.scale,
                             arguments.seed)
        print(f"model Z = {arguments.lift}: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
