"""Path partition: delay line, filter and correlator"""

from collections import deque

import numpy as np

from fixed import saturate
from params import DELAY_MIN, EST_BITS, SUM_BITS, TAPS

ZERO = (0, 0)

# Pipeline entry of an inactive estimate: (est, dly, active, known, span, magnitude)
IDLE = (ZERO, ZERO, False, True, (ZERO, ZERO), 0)


def filter_estimate(window, coef):
    """Estimate from a window of TAPS samples and TAPS coefficients, both (TAPS, 2)."""
    x_i, x_q = window[:, 0], window[:, 1]
    h_i, h_q = coef[:, 0], coef[:, 1]
    sum_i = int(np.dot(h_i, x_i)) - int(np.dot(h_q, x_q))
    sum_q = int(np.dot(h_i, x_q)) + int(np.dot(h_q, x_i))
    return (saturate((sum_i + 8192) >> 14, EST_BITS), saturate((sum_q + 8192) >> 14, EST_BITS))


def estimate_bounds(window, choices):
    """Span of each part of the estimate where tap k may take any coefficient of choices[k], and a bound on the
    magnitude of any estimate of the window. Both are None where a coefficient is unknown."""
    if any(None in values for values in choices):
        return None, None
    low, high, magnitude = [0, 0], [0, 0], [0, 0]
    for (x_i, x_q), values in zip(window.tolist(), choices):
        terms = [(h_i * x_i - h_q * x_q, h_i * x_q + h_q * x_i) for h_i, h_q in values]
        for part in (0, 1):
            low[part] += min(term[part] for term in terms)
            high[part] += max(term[part] for term in terms)
        magnitude[0] += max(abs(h_i * x_i) + abs(h_q * x_q) for h_i, h_q in values)
        magnitude[1] += max(abs(h_i * x_q) + abs(h_q * x_i) for h_i, h_q in values)

    def rounded(total):
        return saturate((total + 8192) >> 14, EST_BITS)
    span = tuple((rounded(low[part]), rounded(high[part])) for part in (0, 1))
    return span, rounded(max(magnitude)) + 1


class Path:
    """One ics_path instance, estimating transmit t into receive r."""

    def __init__(self, transmit, receive, history):
        self.transmit = transmit
        self.receive = receive
        self.history = history
        self.reset()

    def reset(self):
        self.delay = DELAY_MIN
        self.enable = False
        self.hold_base = 0
        self.reads = np.zeros((TAPS + 2, 2), np.int64)
        self.coef = np.zeros((TAPS, 2), np.int64)
        self.coef_known = True
        self.choices = None
        self.pipeline = deque([IDLE, IDLE])
        self.clear_sums()

    def clear_sums(self):
        self.sum_i = np.zeros(TAPS, np.int64)
        self.sum_q = np.zeros(TAPS, np.int64)
        self.block_valid = True

    def configure(self, delay, enable):
        """Apply settings at a frame_slot; return True where a hold begins."""
        changed = delay != self.delay or enable != self.enable
        self.delay = delay
        self.enable = enable
        return changed

    def frame_slot(self, written, hold):
        """Work of the frame_slot of sample n; returns the pipeline entry of sample n (see IDLE).

        written counts the reference samples since rst_n, a strobe in this
        cycle included. A hold that begins here counts only later samples.
        """
        if hold:
            self.hold_base = written

        # Decide whether the estimate of sample n+2 is active
        count = written - self.hold_base
        active = self.enable and count >= self.delay + TAPS

        # Read the tap-0 sample of sample n+2, zero if written before the hold
        index = written + 1 - self.delay
        sample = self.history[index] if index >= self.hold_base else ZERO
        self.reads[1:] = self.reads[:-1]
        self.reads[0] = sample

        # Filter the newest window
        window = self.reads[:TAPS]
        if active:
            estimate = filter_estimate(window, self.coef)
            delayed = (int(window[0, 0]), int(window[0, 1]))
            choices = self.choices or [[value] for value in self.coef.tolist()]
            span, magnitude = estimate_bounds(window, choices if self.coef_known else [[None]])
            self.pipeline.append((estimate, delayed, active, self.coef_known, span, magnitude))
        else:
            self.pipeline.append(IDLE)
        return self.pipeline.popleft()

    def correlate(self, error, active, adapt):
        """Add the products of sample n against the window that made its estimate."""
        if not active:
            self.block_valid = False
            return
        if not adapt:
            return
        window = self.reads[2:]
        e_i, e_q = error
        self.sum_i += e_i * window[:, 0] + e_q * window[:, 1]
        self.sum_q += e_q * window[:, 0] - e_i * window[:, 1]
        limit = 1 << (SUM_BITS - 1)
        assert np.all(np.abs(self.sum_i) < limit) and np.all(np.abs(self.sum_q) < limit), "sum wraps"

    def snapshot(self, complete):
        """Snapshot and clear the sums at a boundary; returns (sums, corr_valid)."""
        sums = [(int(i), int(q)) for i, q in zip(self.sum_i, self.sum_q)]
        valid = complete and self.block_valid
        self.clear_sums()
        return sums, valid

    def load(self, coef, choices=None):
        """Load the active set; a coefficient of None is unknown. choices gives every value that each tap may
        take where the broadcast may miss a write."""
        self.coef_known = all(value is not None for value in coef)
        self.choices = choices
        coef = [ZERO if value is None else value for value in coef]
        self.coef = np.array(coef, np.int64).reshape(TAPS, 2)
