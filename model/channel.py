"""Floating-point channel side of the test scenarios."""

import numpy as np

import mdet_model as model

# grid units to 12-bit input units, with a unit-power channel
GAIN = 40.0

# mean energy of a 256-QAM point on the grid (levels -15..15)
REFERENCE_ENERGY = 170.0


def rayleigh(rng, count):
    shape = (count, 2, 2)
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2.0)


def orthogonalize(channels):
    """Makes the two columns orthogonal, so r12 = 0 after the QR."""
    result = channels.copy()
    first = result[:, :, 0]
    second = result[:, :, 1]
    projection = np.sum(np.conj(first) * second, axis=1) / np.sum(np.abs(first) ** 2, axis=1)
    result[:, :, 1] = second - projection[:, None] * first
    return result


def sorted_qr(channel):
    """Sorted QR of one 2x2 channel.

    The stream with the larger column norm goes to the last column, so it is
    detected first from the last row of R (the most reliable stream first, as
    in the sorted QR of "List Sequential MIMO Detection: Noise Bias Term and
    Partial Path Augmentation", Section III).
    """
    norms = np.linalg.norm(channel, axis=0)
    order = 0 if norms[0] >= norms[1] else 1
    column_p = channel[:, order]
    column_q = channel[:, 1 - order]
    r11 = np.linalg.norm(column_q)
    a, b = column_q / r11
    r12 = np.conj(a) * column_p[0] + np.conj(b) * column_p[1]
    r22 = -b * column_p[0] + a * column_p[1]
    return {"order": order, "a": a, "b": b, "r11": r11, "r12": r12, "r22": r22}


def given_r(rng, r11, r12, r22, gain=GAIN):
    """A channel with a random Q whose R, in input units, is the one given (stream 0 first).

    The record's rotation (a, b) takes the input to z = R x, so z1 = r11 x1 + r12 x0 and
    z2 = r22 x0.
    """
    qr = sorted_qr(rayleigh(rng, 1)[0])
    a, b = qr["a"], qr["b"]
    rotation = np.array([[np.conj(a), np.conj(b)], [-b, a]])
    upper = np.array([[r12, r11], [r22, 0.0]]) / gain
    matrix = rotation.conj().T @ upper
    return matrix, {"order": 0, "a": a, "b": b, "r11": r11 / gain, "r12": r12 / gain, "r22": r22 / gain}


def quantize(value, scale, bits, signed=True):
    code = int(np.floor(value * scale + 0.5))
    if signed:
        return model.sat(code, bits)
    return model.clamp(code, 0, (1 << bits) - 1)


def complex_code(value, scale, bits):
    return (quantize(value.real, scale, bits), quantize(value.imag, scale, bits))


def make_record(qr, load0, load1, gain=GAIN):
    return model.Record(a=complex_code(qr["a"], 256, 9),
                        b=complex_code(qr["b"], 256, 9),
                        r11=quantize(qr["r11"], gain, 10, signed=False),
                        r12=complex_code(qr["r12"], gain, 10),
                        r22=complex_code(qr["r22"], gain, 10),
                        order=qr["order"], load0=load0, load1=load1, reserved=0)


def random_bits(rng, loading):
    return [int(bit) for bit in rng.integers(0, 2, model.effective_loading(loading))]


def inverse_gray(code):
    index = 0
    while code:
        index ^= code
        code >>= 1
    return index


def axis_level(bits, m):
    code = 0
    for bit in bits:
        code = code << 1 | bit
    return model.level(m, inverse_gray(code))


def modulate(bits, loading):
    """Grid point of a stream's bits (I-axis bits first, Gray labels MSB first)."""
    m_i, m_q = model.axis_bits(model.effective_loading(loading))
    return complex(axis_level(bits[:m_i], m_i), axis_level(bits[m_i:], m_q))


def noise_power(snr_db, gain=GAIN):
    """Complex noise power per receive port for a mean SNR per port.

    The signal power is counted for two streams at 256-QAM energy over a
    unit-power channel, whatever the loading, so one SNR means one noise level.
    """
    return gain ** 2 * 2 * REFERENCE_ENERGY / 10 ** (snr_db / 10)


def stream_noise_power(snr_db, gain=GAIN):
    """Complex noise power for an SNR per stream, one 256-QAM stream over a unit gain."""
    return gain ** 2 * REFERENCE_ENERGY / 10 ** (snr_db / 10)


def noise_estimate(snr_db, gain=GAIN):
    """Noise store value (mean |e|^2 / 4 in z units) for an SNR."""
    return int(round(noise_power(snr_db, gain) / 4))


def to_input(value):
    re = model.clamp(int(np.floor(value.real + 0.5)), -2048, 2047)
    im = model.clamp(int(np.floor(value.imag + 0.5)), -2048, 2047)
    return re, im


def receive(rng, channel, points, power, gain=GAIN):
    """Both receive ports as 12-bit I/Q, with AWGN of the given complex power."""
    signal = gain * channel @ np.array(points)
    if power > 0:
        signal = signal + np.sqrt(power / 2) * (rng.standard_normal(2) + 1j * rng.standard_normal(2))
    return to_input(signal[0]), to_input(signal[1])


def input_word(sample):
    return model.to_unsigned(sample[0], 12) | model.to_unsigned(sample[1], 12) << 12
