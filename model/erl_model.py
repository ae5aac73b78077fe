# Pitaya-ERL reference model

import argparse
import os

import numpy as np

SAMPLES = 2048
LAGS = 1024
ORDER = 32
STRIDE = 16
WINDOWS = 63
CLUSTERS = 16
RUN_LIMIT = 64
R0_MIN = 65536
D_FLOOR = 1024
ONE_Q14 = 16384
ONE_Q11 = 2048


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_pair(tx, rx):
    return ((tx & 0xFFF) << 12) | (rx & 0xFFF)


def unpack_pair(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


# Correlate


def cross_correlation(tx, rx):
    tx = np.asarray(tx, dtype=np.int64)
    rx = np.asarray(rx, dtype=np.int64)
    return [int(np.dot(rx[k:], tx[:SAMPLES - k])) for k in range(LAGS)]


def autocorrelation(tx):
    tx = np.asarray(tx, dtype=np.int64)
    return [int(np.dot(tx[k:], tx[:SAMPLES - k])) for k in range(ORDER)]


# Normalize


def normalizer(r0):
    shift = r0.bit_length() - 1 - 14
    m0 = r0 >> shift
    inverse = ((1 << 29) - 1) // m0
    return shift, inverse


def normalize(value, shift, inverse):
    return sat16(rnd(sat16(value >> shift) * inverse, 15))


def bias_tables():
    base = []
    slope = []
    for s in range(32):
        d = 2048 - 32 * s
        low = (2 * 2**25 + d) // (2 * d)
        high = (2 * 2**25 + (d - 32)) // (2 * (d - 32))
        base.append(low)
        slope.append(high - low)
    return base, slope


BASE, SLOPE = bias_tables()


def bias_scale(k):
    return BASE[k >> 5] + ((SLOPE[k >> 5] * (k & 31)) >> 5)


# Solve one window


class WindowResult:
    def __init__(self, taps, reason, step, min_d, max_forward):
        self.taps = taps
        self.reason = reason
        self.step = step
        self.min_d = min_d
        self.max_forward = max_forward

    @property
    def flagged(self):
        return self.reason is not None


def levinson(rn, b, trace=None):
    forward = [ONE_Q11]
    solution = [b[0]]
    min_d = ONE_Q14
    max_forward = ONE_Q11

    for m in range(1, ORDER):
        # Form both errors
        ef = sat16(rnd(sum(rn[m - i] * forward[i] for i in range(m)), 11))
        ex = sat16(rnd(sum(rn[m - i] * solution[i] for i in range(m)), 14))

        # Check the floor and divide
        d = ONE_Q14 - rnd(ef * ef, 14)
        min_d = min(min_d, d)
        if d <= D_FLOOR:
            return WindowResult([0] * ORDER, "floor", m, min_d, max_forward)
        q = (1 << 25) // d
        beta = -sat16(rnd(ef * q, 14))

        # Update the forward vector
        # Leave it unsaturated, because a value outside 16 bits flags the window.
        padded = forward + [0]
        new_forward = [rnd(q * padded[i] + beta * padded[m - i], 11) for i in range(m + 1)]
        max_forward = max(max_forward, max(abs(v) for v in new_forward))
        if any(v < -32768 or v > 32767 for v in new_forward):
            return WindowResult([0] * ORDER, "overflow", m, min_d, max_forward)

        # Update the solution
        mu = sat16(b[m] - ex)
        padded = solution + [0]
        solution = [sat16(padded[i] + rnd(mu * new_forward[m - i], 11)) for i in range(m + 1)]
        forward = new_forward
        if trace is not None:
            trace.append({"m": m, "ef": ef, "ex": ex, "d": d, "q": q, "beta": beta, "mu": mu,
                          "forward": list(forward), "solution": list(solution)})

    return WindowResult(solution, None, None, min_d, max_forward)


# Stitch the response


def stitch(windows):
    response = [0] * LAGS
    for w, result in enumerate(windows):
        first = 0 if w == 0 else 8
        last = 31 if w == WINDOWS - 1 else 23
        for i in range(first, last + 1):
            response[STRIDE * w + i] = result.taps[i]
    return response


def response_words(response):
    words = []
    for a in range(LAGS // 4):
        word = 0
        for j in range(4):
            word |= (response[4 * a + j] & 0xFFFF) << (16 * j)
        words.append(word)
    return words


# Pick clusters


def find_runs(response, threshold):
    runs = []
    start = None
    for lag in range(LAGS + 1):
        on = lag < LAGS and abs(response[lag]) >= threshold
        if on and start is None:
            start = lag
        if not on and start is not None:
            runs.append((start, lag - start))
            start = None
    return runs


def split_runs(runs):
    pieces = []
    for start, length in runs:
        while length > 0:
            piece = min(length, RUN_LIMIT)
            pieces.append((start, piece))
            start += piece
            length -= piece
    return pieces


def pick(response, threshold):
    clusters = []
    for start, length in split_runs(find_runs(response, threshold)):
        peak = max(abs(v) for v in response[start:start + length])
        clusters.append((start, length, peak))
    ranked = sorted(clusters, key=lambda c: (-c[2], c[0]))
    kept = sorted(ranked[:CLUSTERS], key=lambda c: c[0])
    return kept, clusters


# Format output words


def header_word(count, r0_low, flagged_count, update):
    word = count & 0x1F
    word |= int(r0_low) << 5
    word |= int(flagged_count > 0) << 6
    word |= (flagged_count & 0x3F) << 7
    word |= (update & 0xFFFF) << 16
    return word


def cluster_word(start, length, peak):
    return (start & 0x3FF) | ((length - 1) << 10) | ((peak & 0xFFFF) << 16)


# Run one update


class Update:
    pass


def run_update(tx, rx, threshold, update_number=1):
    result = Update()
    result.threshold = threshold
    result.update_number = update_number
    result.xcorr = cross_correlation(tx, rx)
    result.autocorr = autocorrelation(tx)
    r0 = result.autocorr[0]
    result.r0_low = r0 < R0_MIN

    # Stop at the r[0] check
    if result.r0_low:
        result.shift = None
        result.inverse = None
        result.windows = []
        result.flagged_count = 0
        result.response = None
        result.clusters = []
        result.all_clusters = []
        result.words = [header_word(0, True, 0, update_number)]
        return result

    # Normalize and correct the bias
    shift, inverse = normalizer(r0)
    result.shift = shift
    result.inverse = inverse
    rn = [ONE_Q14] + [normalize(result.autocorr[k], shift, inverse) for k in range(1, ORDER)]
    result.rn = rn
    result.y = [sat16(rnd(normalize(result.xcorr[k], shift, inverse) * bias_scale(k), 15)) for k in range(LAGS)]

    # Solve every window
    result.windows = [levinson(rn, result.y[STRIDE * w:STRIDE * w + ORDER]) for w in range(WINDOWS)]
    result.flagged_count = sum(1 for window in result.windows if window.flagged)

    # Stitch and pick
    result.response = stitch(result.windows)
    result.clusters, result.all_clusters = pick(result.response, threshold)
    result.words = [header_word(len(result.clusters), False, result.flagged_count, update_number)]
    result.words += [cluster_word(*c) for c in result.clusters]
    return result


# Print one case's intermediate values


def read_case(directory):
    with open(os.path.join(directory, "capture.hex")) as handle:
        pairs = [unpack_pair(int(line, 16)) for line in handle if line.strip()]
    with open(os.path.join(directory, "threshold.hex")) as handle:
        threshold = int(handle.read().split()[0], 16)
    return [p[0] for p in pairs], [p[1] for p in pairs], threshold


def main():
    parser = argparse.ArgumentParser(description="Print the reference model's values for one case folder.")
    parser.add_argument("case", help="folder with capture.hex and threshold.hex")
    parser.add_argument("--window", type=int, help="print every recursion step of this window")
    arguments = parser.parse_args()
    tx, rx, threshold = read_case(arguments.case)
    result = run_update(tx, rx, threshold)
    print(f"r[0] {result.autocorr[0]}, R0_LOW {int(result.r0_low)}")
    if not result.r0_low:
        print(f"shift {result.shift}, reciprocal {result.inverse}")
        print("rn " + " ".join(str(v) for v in result.rn))
        print(f"windows flagged {result.flagged_count}")
    if arguments.window is not None and not result.r0_low:
        w = arguments.window
        b = result.y[STRIDE * w:STRIDE * w + ORDER]
        print("b " + " ".join(str(v) for v in b))
        trace = []
        window = levinson(result.rn, b, trace)
        for step in trace:
            print(f"m {step['m']:2d} ef {step['ef']:6d} ex {step['ex']:6d} d {step['d']:5d} q {step['q']:5d} "
                  f"beta {step['beta']:6d} mu {step['mu']:6d}")
        if window.flagged:
            print(f"flagged by {window.reason} at step {window.step}")
        print("taps " + " ".join(str(v) for v in window.taps))
    for word in result.words:
        print(f"{word:08x}")


if __name__ == "__main__":
    main()
