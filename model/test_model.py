#!/usr/bin/env python3
"""Self-checks of the reference model."""

import argparse
import collections
import sys

import numpy as np

import channel
import mdet_model as model

FAULTS = ("seed", "det_phase", "no_flip", "repeat_skip", "newest_namesake", "best_lane_tracker")


# reciprocal square root

def exact_seed(index):
    """round(2^18 / sqrt(2 index + 1)): the smallest n with (2n + 1)^2 (2 index + 1) > 2^38."""
    low, high = 0, 1 << 17
    while low < high:
        middle = (low + high) // 2
        if (2 * middle + 1) ** 2 * (2 * index + 1) > 1 << 38:
            high = middle
        else:
            low = middle + 1
    return low


def check_rsqrt(fault):
    seed = dict(model.SEED)
    if fault == "seed":
        seed[40] = int(seed[40] * 1.05)
    table_wrong = sum(seed[index] != exact_seed(index) for index in range(16, 64))

    worst = 0.0
    worst_output = 0.0
    for n in range(1, 65536):
        y1, shift = model.rsqrt_newton(n, seed)
        exact = 2 ** 14 / n ** 0.5
        worst = max(worst, abs(y1 / 2 ** shift / exact - 1))
        # the 13-bit output truncates and stops at 8191
        target = min(exact, 8191)
        output = model.rsqrt_scale(n, seed)
        worst_output = max(worst_output, abs(output - target) / (1 + 0.001 * target))
    print("rsqrt: %d seed entries differ from exact rounding, worst Newton error %.4f %% over "
          "N = 1..65535, output error %.2f of (1 LSB + 0.1 %%)" % (table_wrong, 100 * worst, worst_output))
    return table_wrong == 0 and worst < 0.001 and worst_output <= 1.0


# noise-free decisions (R1)

def draw(rng, floor, orthogonal=False):
    while True:
        matrix = channel.rayleigh(rng, 1)
        if orthogonal:
            matrix = channel.orthogonalize(matrix)
        qr = channel.sorted_qr(matrix[0])
        if min(qr["r11"], abs(qr["r22"])) >= floor:
            return matrix[0], qr


def real_r22(record):
    magnitude = int(round(abs(complex(*record.r22))))
    return record._replace(r22=(model.sat(magnitude, 10), 0))


def check_noise_free(fault, count=3000):
    rng = np.random.default_rng(101)
    config = model.Config(model.RESET_VALUES)
    pool = [(8, 8), (6, 6), (4, 4), (2, 2), (1, 1), (8, 2), (6, 1), (4, 0), (0, 8), (1, 6)]
    wrong = 0
    sign_wrong = 0
    clipped_inputs = 0
    phases = []
    for index in range(count):
        loads = pool[index % len(pool)]
        matrix, qr = draw(rng, 0.5)
        phases.append(np.angle(np.linalg.det(matrix)))
        record = channel.make_record(qr, *loads)
        if fault == "det_phase":
            record = real_r22(record)
        while True:
            bits = [channel.random_bits(rng, load) for load in loads]
            points = [channel.modulate(bits[stream], loads[stream]) for stream in (0, 1)]
            y1, y2 = channel.receive(rng, matrix, points, 0.0)
            if max(abs(value) for value in y1 + y2) < 2047:
                break
            clipped_inputs += 1
        result = model.detect(record, y1, y2, 64, 64, 0, config)
        sent = bits[0] + bits[1]
        wrong += result.hard_bits != sent
        sign_wrong += sum(1 for llr, bit in zip(result.llrs, sent) if llr == 0 or (llr > 0) != bit)
    spread = np.ptp(phases)
    print("noise-free: %d carriers, det phase spread %.2f rad, %d wrong hard decisions, "
          "%d LLRs of wrong or no sign, %d inputs redrawn for clipping"
          % (count, spread, wrong, sign_wrong, clipped_inputs))
    return wrong == 0 and sign_wrong == 0 and spread > 6.0


# r12 = 0 against exhaustive max-log (R2)

def grid(loading):
    """Every point of a stream with its bits, in the order of the bit index."""
    m_i, m_q = model.axis_bits(loading)
    points = []
    labels = []
    for k_q in range(1 << m_q):
        for k_i in range(1 << m_i):
            points.append((model.level(m_i, k_i), model.level(m_q, k_q)))
            labels.append(model.label_bits(k_i, m_i) + model.label_bits(k_q, m_q))
    return np.array(points, dtype=np.int64), np.array(labels, dtype=np.int64)


def scaled_array(values, scale):
    return np.clip((values * scale + 512) >> 10, -512, 511)


def exhaustive(record, y1, y2, scale_row2, scale_row1, shift):
    loads = (model.effective_loading(record.load0), model.effective_loading(record.load1))
    loading_p = loads[record.order]
    loading_q = loads[1 - record.order]
    z1, z2 = model.rotate(y1, y2, record)
    points_p, labels_p = grid(loading_p)
    points_q, labels_q = grid(loading_q)

    r22 = record.r22
    e1_re = z2[0] - (r22[0] * points_p[:, 0] - r22[1] * points_p[:, 1])
    e1_im = z2[1] - (r22[0] * points_p[:, 1] + r22[1] * points_p[:, 0])
    d1 = scaled_array(e1_re, scale_row2) ** 2 + scaled_array(e1_im, scale_row2) ** 2

    r12 = record.r12
    t_re = z1[0] - (r12[0] * points_p[:, 0] - r12[1] * points_p[:, 1])
    t_im = z1[1] - (r12[0] * points_p[:, 1] + r12[1] * points_p[:, 0])
    e2_re = t_re[:, None] - record.r11 * points_q[None, :, 0]
    e2_im = t_im[:, None] - record.r11 * points_q[None, :, 1]
    distance = d1[:, None] + scaled_array(e2_re, scale_row1) ** 2 + scaled_array(e2_im, scale_row1) ** 2

    llrs_p = []
    for j in range(loading_p):
        minimum = [distance[labels_p[:, j] == value].min() for value in (0, 1)]
        llrs_p.append(model.clamp(model.rnd(int(minimum[0] - minimum[1]), shift), -7, 7))
    llrs_q = []
    for j in range(loading_q):
        minimum = [distance[:, labels_q[:, j] == value].min() for value in (0, 1)]
        llrs_q.append(model.clamp(model.rnd(int(minimum[0] - minimum[1]), shift), -7, 7))
    return llrs_p + llrs_q if record.order == 0 else llrs_q + llrs_p


def check_zero_r12(fault, count=600, snr_db=24):
    rng = np.random.default_rng(202)
    config = model.Config(model.RESET_VALUES)
    noise = channel.noise_estimate(snr_db)
    power = channel.noise_power(snr_db)
    original = model.cand_lane
    if fault == "no_flip":
        def cand_lane(*arguments):
            lane = original(*arguments)
            return lane._replace(flip_distance=[(1 << 20) - 1] * len(lane.flip_distance))
        model.cand_lane = cand_lane

    totals = collections.Counter()
    try:
        for _ in range(count):
            matrix, qr = draw(rng, 0.0, orthogonal=True)
            record = channel.make_record(qr, 8, 8)
            assert record.r12 == (0, 0)
            bits = [channel.random_bits(rng, 8) for _ in (0, 1)]
            points = [channel.modulate(bits[stream], 8) for stream in (0, 1)]
            y1, y2 = channel.receive(rng, matrix, points, power)
            result = model.detect(record, y1, y2, noise, noise, 0, config)
            reference = exhaustive(record, y1, y2, result.scale_row2, result.scale_row1, config.llr_shift)
            sent = bits[0] + bits[1]
            p_first = record.order == 0
            for index, (llr, best, bit) in enumerate(zip(result.llrs, reference, sent)):
                is_p = (index < 8) == p_first
                totals["bits"] += 1
                totals["equal"] += llr == best
                totals["near"] += abs(llr - best) <= 1
                totals["sign_differs"] += llr * best < 0
                totals["abs_difference"] += abs(llr - best)
                wrong = llr == 0 or (llr > 0) != bit
                totals["model_wrong"] += wrong
                totals["reference_wrong"] += best == 0 or (best > 0) != bit
                if abs(llr) == 7:
                    totals["model_full"] += 1
                    totals["model_full_wrong"] += wrong
                if abs(best) == 7:
                    totals["reference_full"] += 1
                    totals["reference_full_wrong"] += (best > 0) != bit
                if is_p and abs(llr) == 7 and not any(
                        lane.p_bits[index % 8] != (llr > 0) for lane in result.lanes):
                    totals["clipped"] += 1
                    totals["clipped_wrong"] += (llr > 0) != bit
    finally:
        model.cand_lane = original

    bits = totals["bits"]
    print("r12 = 0 at %d dB: %d carriers, %d bits against exhaustive max-log" % (snr_db, count, bits))
    print("  equal %.1f %%, within 1 %.1f %%, opposite sign %.2f %%, mean |difference| %.3f"
          % (100 * totals["equal"] / bits, 100 * totals["near"] / bits,
             100 * totals["sign_differs"] / bits, totals["abs_difference"] / bits))
    print("  wrong or zero sign: model %.2f %%, exhaustive %.2f %%"
          % (100 * totals["model_wrong"] / bits, 100 * totals["reference_wrong"] / bits))
    print("  full-scale LLRs with the wrong sign: model %d of %d, exhaustive %d of %d"
          % (totals["model_full_wrong"], totals["model_full"],
             totals["reference_full_wrong"], totals["reference_full"]))
    print("  clipped first-stream bits (no counter-hypothesis): %d, wrong %d"
          % (totals["clipped"], totals["clipped_wrong"]))
    full_wrong_limit = 2 * totals["reference_full_wrong"] + 0.001 * bits
    return (totals["sign_differs"] <= 0.005 * bits
            and totals["model_full_wrong"] <= full_wrong_limit
            and totals["clipped_wrong"] <= 0.005 * totals["clipped"])


# link traffic for a die

def header(kind, first, count):
    return 1 << 24 | kind << 22 | first << 11 | (count - 1)


def send_preamble(die, first, records):
    die.receive(header(1, first, len(records)))
    for record in records:
        value = model.pack_record(record)
        for index in range(4):
            die.receive((value >> (24 * index)) & 0xFFFFFF)


def send_carriers(die, first, inputs):
    """One data symbol; inputs holds (y1, y2, impulse) per carrier."""
    die.receive(header(0, first, len(inputs)))
    for y1, y2, impulse in inputs:
        flag = 1 << 25 if impulse else 0
        die.receive(channel.input_word(y1) | flag)
        die.receive(channel.input_word(y2))


def noisy_inputs(rng, channels, loads, power):
    inputs = []
    for matrix, (load0, load1) in zip(channels, loads):
        bits = [channel.random_bits(rng, load) for load in (load0, load1)]
        points = [channel.modulate(bits[stream], (load0, load1)[stream]) for stream in (0, 1)]
        inputs.append(channel.receive(rng, matrix, points, power))
    return inputs


class Faults:
    """Wrong noise-tracker rules for the checks below to fail on: a repeat within 12 data
    carriers skips its update (repeat_skip), a repeat detects with its newest namesake's entry
    (newest_namesake), and the tracker takes the best lane's residuals (best_lane_tracker)."""

    def __init__(self, fault):
        self.fault = fault
        self.saved = []

    def __enter__(self):
        if self.fault == "repeat_skip":
            detect = model.Die.detect
            update = model.noise_update

            # a carrier among the previous 12 data carriers keeps its estimates
            def skipping(die, carrier, *arguments):
                if any(index == carrier for index, _ in die.history):
                    model.noise_update = lambda noise, energy, shift: noise
                try:
                    return detect(die, carrier, *arguments)
                finally:
                    model.noise_update = update
            self.saved.append((model.Die, "detect", detect))
            model.Die.detect = skipping
        if self.fault == "newest_namesake":
            detect = model.Die.detect

            # the history is seen newest first, and the new entry goes back in order
            def newest(die, *arguments):
                history = die.history
                die.history = collections.deque(reversed(history))
                try:
                    return detect(die, *arguments)
                finally:
                    history.append(die.history[-1])
                    die.history = history
            self.saved.append((model.Die, "detect", detect))
            model.Die.detect = newest
        if self.fault == "best_lane_tracker":
            choose = model.llr_maxlog

            # the tracker takes the best lane's residuals
            def best_lane(lanes, *arguments, **options):
                llrs, _, _, best, clipped = choose(lanes, *arguments, **options)
                return (llrs, model.residual_energy(lanes[best].p_residual),
                        model.residual_energy(lanes[best].q_residual), best, clipped)
            self.saved.append((model, "llr_maxlog", choose))
            model.llr_maxlog = best_lane
        return self

    def __exit__(self, *exception):
        for owner, name, value in self.saved:
            setattr(owner, name, value)


# noise tracker history

def check_repeat_updates(fault, first=300, rounds=40):
    """Eight QPSK carriers sent 40 times back to back from a store of 20,000; every symbol must
    move both rows, so N ends near the residual level."""
    rng = np.random.default_rng(404)
    die = model.Die([(model.NOISE_FILL, 20000)])
    count = 8
    drawn = [channel.given_r(rng, 40, 0j, 40 * np.exp(2j * np.pi * rng.random())) for _ in range(count)]
    send_preamble(die, first, [channel.make_record(qr, 2, 2) for _, qr in drawn])
    energies = collections.defaultdict(list)
    with Faults(fault):
        for _ in range(rounds):
            inputs = noisy_inputs(rng, [matrix for matrix, _ in drawn], [(2, 2)] * count, 40.0)
            die.receive(header(0, first, count))
            for position, (y1, y2) in enumerate(inputs):
                die.receive(channel.input_word(y1))
                die.receive(channel.input_word(y2))
                energies[position].append((die.last.energy_row2, die.last.energy_row1))

    # the same updates applied one after the other, and their bounds for energies up to 200
    def steps(noise, targets):
        for target in targets:
            noise = model.noise_update(noise, target, 3)
        return noise

    low = steps(20000, [0] * rounds)
    high = steps(20000, [200] * rounds)
    wrong = 0
    worst = 0
    for position in range(count):
        for row in (0, 1):
            expected = steps(20000, [pair[row] for pair in energies[position]])
            noise = die.noise[first + position][row]
            worst = max(worst, noise)
            wrong += noise != expected or not low <= noise <= high
    largest = max(max(pair) for values in energies.values() for pair in values)
    print("repeats: %d symbols of carriers %d to %d from N = 20000, largest residual energy %d, "
          "largest N at the end %d (%d to %d for %d updates), %d rows wrong"
          % (rounds, first, first + count - 1, largest, worst, low, high, rounds, wrong))
    return wrong == 0 and largest <= 200


def check_history_rule(fault, symbols=400):
    """Short symbols with repeats, impulses and unloaded rows against the history rule written
    out from a log of every data carrier and the estimates it left."""
    rng = np.random.default_rng(405)
    setup = [(model.NOISE_FILL, channel.noise_estimate(20)), (model.LLR_CTRL, 9 | 2 << 4 | 2 << 8)]
    die = model.Die(setup)
    config = die.config
    first = 700
    span = 20
    pool = [(8, 8), (4, 4), (2, 2), (8, 0), (0, 4), (0, 0), (6, 2)]
    channels = []
    records = []
    for position in range(span):
        matrix, qr = draw(rng, 0.3)
        channels.append(matrix)
        records.append(channel.make_record(qr, *pool[position % len(pool)]))
    send_preamble(die, first, records)

    # A carrier detects with the estimates after every update from 13 or more data carriers
    # back and before any of the last 12. Updates always start from the store.
    start = {first + position: tuple(die.noise[first + position]) for position in range(span)}
    store = {carrier: list(values) for carrier, values in start.items()}
    log = []
    mismatches = 0
    repeats = 0
    with Faults(fault):
        for _ in range(symbols):
            start_position = int(rng.integers(0, span))
            count = int(rng.integers(1, 9))
            positions = [(start_position + offset) % span for offset in range(count)]
            if start_position + count > span:
                positions = list(range(start_position, span))
            loads = [(records[position].load0, records[position].load1) for position in positions]
            inputs = noisy_inputs(rng, [channels[position] for position in positions], loads,
                                  channel.noise_power(20))
            impulses = [bool(rng.random() < 0.15) for _ in positions]
            produced = len(die.tx)
            send_carriers(die, first + positions[0],
                          [(y1, y2, impulse) for (y1, y2), impulse in zip(inputs, impulses)])

            words = []
            for position, (y1, y2), impulse in zip(positions, inputs, impulses):
                carrier = first + position
                record = records[position]
                settled = len(log) - model.HISTORY_DEPTH
                repeats += any(index == carrier for index, _ in log[max(0, settled):])
                older = [left for index, left in log[:max(0, settled)] if index == carrier]
                detected = older[-1] if older else start[carrier]
                result = model.detect(record, y1, y2, detected[0], detected[1], impulse, config)
                loads = (model.effective_loading(record.load0), model.effective_loading(record.load1))
                for row, loading, energy in ((0, loads[record.order], result.energy_row2),
                                             (1, loads[1 - record.order], result.energy_row1)):
                    if loading and not impulse:
                        store[carrier][row] = model.noise_update(store[carrier][row], energy,
                                                                 config.noise_shift)
                left = tuple(store[carrier])
                log.append((carrier, left))
                words += model.pack(result.llrs)
                gains = (record.r22[0] ** 2 + record.r22[1] ** 2, record.r11 ** 2)
                estimate_p = model.tonemap_est(left[0], gains[0], loads[record.order], config)
                estimate_q = model.tonemap_est(left[1], gains[1], loads[1 - record.order], config)
                pair = (estimate_p, estimate_q) if record.order == 0 else (estimate_q, estimate_p)
                mismatches += die.tonemap[carrier] != (pair[0] | pair[1] << 4)
            mismatches += words != [word.data for word in die.tx[produced:]]
            mismatches += sum(die.noise[carrier] != store[carrier] for carrier in store)
    print("history: %d short symbols on %d carriers, %d repeats within 12 carriers, %d mismatches "
          "against the rule written out" % (symbols, span, repeats, mismatches))
    return mismatches == 0 and repeats > 500


# tracker lane after an SNR drop

def snr_drop(lanes, seed, count=13, first=1200):
    """256-QAM on both streams with r11 = 40, |r22| = 40 and r12 components within 30: 20 symbols
    at 35 dB and 40 at 20 dB per stream. Returns the rows and tone map bytes at the end."""
    rng = np.random.default_rng(seed)
    die = model.Die([(model.NOISE_FILL, 64)], lanes=lanes)
    drawn = []
    for _ in range(count):
        r12 = complex(*(int(value) for value in rng.integers(-30, 31, 2)))
        drawn.append(channel.given_r(rng, 40, r12, 40 * np.exp(2j * np.pi * rng.random())))
    records = [channel.make_record(qr, 8, 8) for _, qr in drawn]
    send_preamble(die, first, records)
    for snr_db, symbols in ((35, 20), (20, 40)):
        for _ in range(symbols):
            inputs = noisy_inputs(rng, [matrix for matrix, _ in drawn], [(8, 8)] * count,
                                  channel.stream_noise_power(snr_db))
            send_carriers(die, first, [(y1, y2, 0) for y1, y2 in inputs])
    config = die.config
    results = []
    for position, record in enumerate(records):
        carrier = first + position
        gains = (record.r22[0] ** 2 + record.r22[1] ** 2, record.r11 ** 2)
        rows = die.noise[carrier]
        saturated = [model.noise_effective(rows[row], gains[row], 8, config)[1] for row in (0, 1)]
        results.append((carrier, tuple(rows), all(saturated), die.tonemap[carrier]))
    return results


SNR_DROP_SEED = 1


def check_snr_drop(fault):
    passed = True
    with Faults(fault):
        for lanes in (2, 4, 8):
            results = snr_drop(lanes, SNR_DROP_SEED)
            wrong = [(carrier, rows, byte) for carrier, rows, saturated, byte in results
                     if not saturated or byte & 0xF > 4 or byte >> 4 > 4]
            spread = max(max(rows) / max(min(rows), 1) for _, rows, _, _ in results)
            print("SNR drop at K = %d: %d of %d carriers with a row unsaturated or an estimate "
                  "above 4, largest row ratio %.1f%s"
                  % (lanes, len(wrong), len(results), spread,
                     "" if not wrong else ", first carrier %d rows %s tone byte 0x%02X" % wrong[0]))
            passed = passed and not wrong
    return passed


# error rates and LLR histograms

def report_rates(count=400):
    rng = np.random.default_rng(303)
    config = model.Config(model.RESET_VALUES)
    print("256-QAM on both streams, random Rayleigh channels, noise store at the true noise:")
    print("   SNR  hard BER  LLR sign errors  LLR histogram -7..7")
    rates = []
    for snr_db in (12, 18, 24, 30):
        noise = channel.noise_estimate(snr_db)
        power = channel.noise_power(snr_db)
        histogram = collections.Counter()
        hard_errors = 0
        sign_errors = 0
        bits_total = 0
        for _ in range(count):
            matrix, qr = draw(rng, 0.0)
            record = channel.make_record(qr, 8, 8)
            bits = [channel.random_bits(rng, 8) for _ in (0, 1)]
            points = [channel.modulate(bits[stream], 8) for stream in (0, 1)]
            y1, y2 = channel.receive(rng, matrix, points, power)
            result = model.detect(record, y1, y2, noise, noise, 0, config)
            sent = bits[0] + bits[1]
            hard_errors += sum(a != b for a, b in zip(result.hard_bits, sent))
            sign_errors += sum(1 for llr, bit in zip(result.llrs, sent) if llr == 0 or (llr > 0) != bit)
            histogram.update(result.llrs)
            bits_total += len(sent)
        rates.append(hard_errors / bits_total)
        shape = " ".join("%d" % (1000 * histogram[value] // bits_total) for value in range(-7, 8))
        print("  %4d  %8.4f  %15.4f  %s (per mille)" % (snr_db, hard_errors / bits_total,
                                                       sign_errors / bits_total, shape))
    return all(later < earlier for earlier, later in zip(rates, rates[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=FAULTS,
                        help="break one part on purpose, so that its check must fail")
    arguments = parser.parse_args()

    results = [("rsqrt_scale within 0.1 %", check_rsqrt(arguments.fault)),
               ("noise-free decisions (R1)", check_noise_free(arguments.fault)),
               ("r12 = 0 against exhaustive max-log (R2)", check_zero_r12(arguments.fault)),
               ("every repeat updates its noise", check_repeat_updates(arguments.fault)),
               ("noise history as the rule gives it", check_history_rule(arguments.fault)),
               ("both rows saturate after an SNR drop", check_snr_drop(arguments.fault)),
               ("error rate falls with SNR", report_rates())]
    failed = [name for name, passed in results if not passed]
    for name, passed in results:
        print("%-42s %s" % (name, "PASS" if passed else "FAIL"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
