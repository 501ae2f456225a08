# ===========================================================================
# plant.py  Actuator, amplifier and observation receiver for closed loops
# ===========================================================================

from dataclasses import dataclass

import numpy as np

import dpd_model as dm


# ---------------------------------------------------------------------------
# Reference signal
# ---------------------------------------------------------------------------

def reference(rng, rms=0.22, bandwidth=0.3, peak=0.95, length=dm.BLOCK):
    """Band-limited complex Gaussian reference in Q1.15 (I and Q)."""
    spectrum = rng.normal(size=4 * length) + 1j * rng.normal(size=4 * length)
    frequency = np.fft.fftfreq(4 * length)
    spectrum[np.abs(frequency) > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum)[length: 2 * length]
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    clip = np.abs(signal) > peak
    signal[clip] *= peak / np.abs(signal[clip])
    return quantize(signal)


def quantize(signal):
    i = np.clip(np.floor(signal.real * 32768 + 0.5), -32768, 32767).astype(np.int64)
    q = np.clip(np.floor(signal.imag * 32768 + 0.5), -32768, 32767).astype(np.int64)
    return i, q


# ---------------------------------------------------------------------------
# Plant
# ---------------------------------------------------------------------------

@dataclass
class Plant:
    """The actuator applies the published words to the block's own basis
    (coefficient times basis value, no conjugate). The amplifier has a
    complex gain, cubic compression, AM/PM and a cubic memory term. The
    observation receiver quantizes to Q1.15 with saturation."""

    gain: complex = 1.0
    compression: float = 0.0
    am_pm: float = 0.0
    memory: complex = 0.0
    noise: float = 0.0
    conjugate_words: bool = False

    def actuator(self, words, phi_i, phi_q):
        coefficients = (words[:, 0] + 1j * words[:, 1]) / 32768.0
        if self.conjugate_words:
            coefficients = np.conj(coefficients)
        phi = (phi_i + 1j * phi_q) / 32768.0
        drive = np.zeros(phi.shape[1], dtype=complex)
        for k in range(dm.ORDERS):
            for m in range(dm.TAPS):
                delayed = np.concatenate([np.zeros(m), phi[k, : phi.shape[1] - m]])
                drive += coefficients[dm.TAPS * k + m] * delayed
        return drive

    def amplifier(self, drive):
        power = np.abs(drive) ** 2
        output = drive * (1 - self.compression * power) * np.exp(1j * self.am_pm * power)
        previous = np.concatenate([[0], drive[:-1]])
        output += self.memory * previous * np.abs(previous) ** 2
        return self.gain * output

    def respond(self, x_i, x_q, taps, words, rng=None):
        phi_i, phi_q = dm.basis(x_i, x_q, taps)
        output = self.amplifier(self.actuator(np.asarray(words), phi_i, phi_q))
        if self.noise and rng is not None:
            output = output + self.noise * (rng.normal(size=output.size) + 1j * rng.normal(size=output.size))
        return quantize(output)

    def residual(self, x_i, x_q, taps, words):
        """RMS of phi_1 - y over the updated samples, noise-free."""
        phi_i, phi_q = dm.basis(x_i, x_q, taps)
        y_i, y_q = self.respond(x_i, x_q, taps, words)
        error = (phi_i[0] - y_i) + 1j * (phi_q[0] - y_q)
        return np.sqrt(np.mean(np.abs(error[dm.FIRST_SAMPLE:]) ** 2)) / 32768.0


# ---------------------------------------------------------------------------
# Closed loop
# ---------------------------------------------------------------------------

def closed_loop(model, plant, blocks, registers, send_after, rng, taps=None):
    """Runs blocks in order; block i is observed under publication
    send_after[i]. Returns the list of published word sets."""
    taps = registers.taps if taps is None else taps
    for index in range(blocks):
        x_i, x_q = reference(rng)
        words = model.wcap_words(send_after[index])
        y_i, y_q = plant.respond(x_i, x_q, taps, words, rng)
        model.run_block(x_i, x_q, y_i, y_q, words, taps, registers)
    return model.publications


def lowpass_taps(cutoff=0.2):
    """TAP0 to TAP7 of a 16-tap Hamming-windowed lowpass with unit gain at
    zero frequency (cutoff in cycles per sample)."""
    t = np.arange(16) - 7.5
    h = 2 * cutoff * np.sinc(2 * cutoff * t) * np.hamming(16)
    h /= h.sum()
    return tuple(int(v) for v in np.round(h[:8] * 32768))


# ---------------------------------------------------------------------------
# Sustained adaptation towards a fixed target set
# ---------------------------------------------------------------------------

def white_reference(rng, rms=None, limit=None, length=dm.BLOCK):
    """I and Q independent, either Gaussian of the given RMS (fraction of
    full scale), rounded and clamped to 16 bits, or uniform within +-limit."""
    if limit is not None:
        return (rng.integers(-limit, limit + 1, length).astype(np.int64),
                rng.integers(-limit, limit + 1, length).astype(np.int64))
    parts = np.round(rng.normal(0.0, rms * 32768, (2, length)))
    parts = np.clip(parts, -32768, 32767).astype(np.int64)
    return parts[0], parts[1]


def target_set(rng, spread=0.046):
    """T_0 = 1 and every T_i offset by up to spread in each part."""
    target = rng.uniform(-spread, spread, dm.SIZE) + 1j * rng.uniform(-spread, spread, dm.SIZE)
    target[0] += 1.0
    return target


def regressors(phi_i, phi_q, first=dm.TAPS - 1):
    """u(n) for n = first to 255, one row each."""
    rows = [dm.regressor(phi_i, phi_q, n) for n in range(first, dm.BLOCK)]
    return np.array([re + 1j * im for re, im in rows])


@dataclass
class TargetPlant:
    """A chain whose ideal set is target. With w_cap the set in force (the
    conjugate of the published words), the receiver sees
    y(n) = phi_1(n) - sum_i conj(target_i - w_cap_i) u_i(n), so that the
    measured error drives w towards target."""

    target: np.ndarray

    def respond(self, x_i, x_q, taps, words, rng=None):
        phi_i, phi_q = dm.basis(x_i, x_q, taps)
        w_cap = (words[:, 0] - 1j * words[:, 1]) / 32768.0
        error = np.zeros(dm.BLOCK, dtype=complex)
        error[dm.TAPS - 1:] = regressors(phi_i, phi_q) @ np.conj(self.target - w_cap)
        y = (phi_i[0] + 1j * phi_q[0]) / 32768.0 - error
        return quantize(y)

    def residual(self, x_i, x_q, taps, words):
        """RMS error of the set that the words carry over the block's
        updated samples, relative to that of INIT's set."""
        phi_i, phi_q = dm.basis(x_i, x_q, taps)
        u = regressors(phi_i, phi_q, dm.FIRST_SAMPLE)
        w = (words[:, 0] - 1j * words[:, 1]) / 32768.0
        start = np.zeros(dm.SIZE, dtype=complex)
        start[0] = 1.0
        power = np.mean(np.abs(u @ np.conj(self.target - w)) ** 2)
        return float(np.sqrt(power / np.mean(np.abs(u @ np.conj(self.target - start)) ** 2)))
