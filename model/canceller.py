"""Canceller top: block schedule, crossbar and registers"""

from dataclasses import dataclass, field, replace

from fixed import saturate, to_signed, to_unsigned
from crossing import sample_edge
from params import (BIST_CYCLES, BIST_START_EDGES, BIST_SWEEP_CYCLES, BLOCK_SAMPLES, BROADCAST_SWAP, COEF_BITS,
                    DELAY_MAX, DELAY_MIN, DIAG_LOAD_SHIFT, FRAME_BLOCK_POSITION, OUT_BITS, OUTPUT_LOAD_EDGES, PATHS,
                    SWEEP_MAX, SWEEP_MIN, TAPS, UPDATES_DEFAULT, UPDATES_IN_TIME, UPDATES_OVERRUN)
from path import Path
from range_flags import RangeFlags, out_of_range
from refcorr import ReferenceCorrelator
from solver import build_matrix, dcd
from strobes import StrobeCheck

# Register map
ID = 0x000
CTRL = 0x004
SOLVER = 0x008
DELAY = {0x010: (0, 0), 0x014: (1, 0), 0x018: (0, 1), 0x01C: (1, 1)}
STATUS = 0x020
BLOCKS = 0x024
BIST = 0x028
VERSION = 0x00C
COEF = 0x400
COEF_COUNT = 4 * TAPS
ID_VALUE = (0x494353 << 8) | TAPS
OUT_RANGE_SHIFT = 7
OUT_RANGE_FIELDS = 3 << OUT_RANGE_SHIFT

# Block positions at which a coefficient or BLOCKS read sees the state of the block start
READ_POSITIONS = range(8, 41)

# Registers that live on the bus side
BUS_SIDE = {ID, CTRL, SOLVER, *DELAY}

# Cycles around BIST in which an access that may wait or cross late has no single outcome
BIST_GUARD = 40
BUS_SIDE_LAG = 20


@dataclass(frozen=True)
class Release:
    version: int
    out_range: bool


# Releases of ics_top
RELEASES = {
    "2.0": Release(version=0x0000_0200, out_range=False),
    "2.1": Release(version=0x0000_0201, out_range=True),
    "3.0": Release(version=0x0000_0300, out_range=True),
}
RELEASE_DEFAULT = "2.0"


def range_outcome(sample, spans):
    """Whether a branch output sets its range flag: True, False, or None where the estimates leave it open.

    spans holds each path's ((low, high) of I, (low, high) of Q), or None for an estimate without a bound.
    """
    if None in spans:
        return None
    surely = False
    for part in (0, 1):
        low = saturate(sample[part] - sum(span[part][1] for span in spans), OUT_BITS)
        high = saturate(sample[part] - sum(span[part][0] for span in spans), OUT_BITS)
        if out_of_range(low) and out_of_range(high) and (low < 0) == (high < 0):
            surely = True
        elif out_of_range(low) or out_of_range(high):
            return None
    return surely


class ModelError(Exception):
    """The specification leaves this outcome open, so no expectation can be given."""


def coefficient_index(transmit, receive, tap):
    return (2 * receive + transmit) * TAPS + tap


@dataclass
class Settings:
    enable: bool = False
    adapt: bool = False
    solver: int = UPDATES_DEFAULT
    delays: dict = field(default_factory=lambda: {key: DELAY_MIN for key in PATHS})

    def copy(self):
        return replace(self, delays=dict(self.delays))


@dataclass
class Output:
    cycle: int
    block: int
    position: int
    out: tuple
    estimates: dict
    compare: bool


class Canceller:
    """Sample-accurate model of ics_top with its four ics_path partitions."""

    def __init__(self, load_shift=DIAG_LOAD_SHIFT, updates_limit=UPDATES_IN_TIME, correlator=ReferenceCorrelator,
                 bist_failing=0, release=RELEASE_DEFAULT):
        self.release = RELEASES[release]
        self.load_shift = load_shift
        self.bist_failing = bist_failing
        self.updates_limit = updates_limit
        self.tx_history = ([], [])
        self.paths = {key: Path(key[0], key[1], self.tx_history[key[0]]) for key in PATHS}
        self.refcorr = correlator()
        self.outputs = []
        self.coefficient_log = []
        self.errors = []
        self.apply_cycles = []
        self.block_starts = []
        self.block_serial = -1
        self._reset_state()
        self.sweep_min = self.sweep_max = -(300 - SWEEP_MAX)

    # Reset

    def _reset_state(self):
        for history in self.tx_history:
            history.clear()
        for path in self.paths.values():
            path.reset()
        self.refcorr.reset()
        self.rx_check = StrobeCheck()
        self.tx_check = StrobeCheck()
        self.restart_pending = True
        self.open_samples = 0
        self.position = None
        self.bus = Settings()
        self.cfg = Settings()
        self.pending = False
        self.pending_unsure = False
        self.memory = [(0, 0)] * COEF_COUNT
        self.last_coefficient_write = None
        self.rx_error = False
        self.tx_error = False
        self.overrun = False
        self.blocks = 0
        self.solves = 0
        self.solves_known = True
        self.bist_start = None
        self.bist_memory = None
        self.bist_block = None
        self.bist_swept = True
        self.coefficient_edge = None
        self.edge_exact = True
        self.block_adapt = False
        self.solve_pending = {}
        self.overrun_branches = set()
        self.block_unknown = False
        self.block_start = None
        self.free_block = False
        self.free_next = False
        self.block_values = {}
        self.range_flags = RangeFlags()
        self.previous_magnitude = {key: 0 for key in PATHS}
        self.status_open = 0

    def rst_n(self, cycle, length):
        self._advance(cycle)
        self._reset_state()
        self.sweep_min = cycle + length + SWEEP_MIN
        self.sweep_max = cycle + length + SWEEP_MAX

    def presetn(self, cycle, length):
        # The sample domain runs on, and no setting changes
        self._advance(cycle)

    # Cycle level

    def _strobe_error(self, stream, cycle):
        self.errors.append((cycle, stream))
        if stream == "rx":
            self.rx_error = True
        else:
            self.tx_error = True
        self.restart_pending = True

    def _advance(self, cycle):
        """Flag strobes missing at a deadline before this cycle, in cycle order."""
        due = [(check.deadline(), stream, check) for check, stream in ((self.tx_check, "tx"), (self.rx_check, "rx"))]
        for deadline, stream, check in sorted((item for item in due if item[0] is not None), key=lambda item: item[0]):
            if deadline < cycle:
                check.miss()
                if not self._check_cleared(deadline):
                    self._strobe_error(stream, deadline)

    def _check_cleared(self, deadline):
        """True where the sweep after BIST has stopped strobe checking before this deadline."""
        if self.bist_start is None:
            return False
        end = self._bist_end()
        if deadline == end + 1:
            raise ModelError(f"a strobe falls due at cycle {deadline}, the first of the sweep after BIST")
        return end + 1 < deadline <= end + BIST_SWEEP_CYCLES

    def clock(self, cycle, rx_strobe, tx_strobe, tx, rx):
        """One stimulus cycle; tx and rx are ((i, q), (i, q)). Returns an Output or None."""
        self._advance(cycle)
        if cycle < self.sweep_max:
            if (rx_strobe or tx_strobe) and cycle >= self.sweep_min:
                raise ModelError(f"strobe at cycle {cycle} may fall inside the initialization sweep")
            return None

        # The sweep after BIST ignores both strobes, and the first rx strobe after it restarts
        if self.bist_start is not None and cycle > self._bist_end():
            if not self.bist_swept:
                self.bist_swept = True
                self.restart_pending = True
            if self._bist_sweep(cycle):
                for check in (self.tx_check, self.rx_check):
                    if check.deadline() == cycle:
                        check.miss()
                        self._check_cleared(cycle)
                return None

        # Transmit first, so that a tx strobe in the rx strobe's cycle counts as earlier
        if tx_strobe:
            if self.tx_check.strobe(cycle):
                self._strobe_error("tx", cycle)
            self.tx_history[0].append(tx[0])
            self.tx_history[1].append(tx[1])
        elif self.tx_check.deadline() == cycle:
            self.tx_check.miss()
            self._strobe_error("tx", cycle)

        if rx_strobe:
            if self.rx_check.strobe(cycle):
                self._strobe_error("rx", cycle)

                # The partitions time est_ from the previous slot, so an early strobe leaves two outputs open
                self.open_samples = 2
            return self._receive(cycle, rx)
        if self.rx_check.deadline() == cycle:
            self.rx_check.miss()
            self._strobe_error("rx", cycle)
        return None

    # Sample level

    def _receive(self, cycle, rx):
        self.cycle = cycle
        restart = self.restart_pending
        self.restart_pending = False
        if restart:
            self._restart()
        else:
            self.position += 1
            if self.position == BLOCK_SAMPLES:
                self._block_end()
        if self.position == 0:
            self.block_start = cycle
            self.block_starts.append(cycle)
            self.block_values = {}
        frame_block = self.position == FRAME_BLOCK_POSITION

        # Settings reach the cfg_ ports with frame_block or frame_restart
        holds = {key: restart for key in PATHS}
        if restart or frame_block:
            self.apply_cycles.append(cycle)
            if self.pending:
                self.cfg = self.bus.copy()
            self.pending = False
            self.pending_unsure = False
            for key, path in self.paths.items():
                if path.configure(self.cfg.delays[key], self.cfg.enable):
                    holds[key] = True
        if restart:
            self.block_adapt = self.cfg.adapt
        if frame_block:
            self._broadcast()

        # Partitions at the frame_slot
        written = len(self.tx_history[0])
        slots = {key: path.frame_slot(written, holds[key]) for key, path in self.paths.items()}

        # Crossbar
        out = []
        for receive in (0, 1):
            est_a = slots[(0, receive)][0]
            est_b = slots[(1, receive)][0]
            out.append(tuple(saturate(rx[receive][part] - est_a[part] - est_b[part], OUT_BITS) for part in (0, 1)))
        out = tuple(out)

        # Path and reference correlators
        for key, path in self.paths.items():
            path.correlate(out[key[1]], slots[key][2], self.block_adapt)
        self.refcorr.sample({key: slots[key][1] for key in PATHS}, self.position)

        # An active path on coefficients that an overrun left unknown makes the sample unknown
        known = all(slots[key][3] for key in PATHS)
        self.block_unknown = self.block_unknown or not known
        # The sweep after BIST clears the crossbar under the last sample before it
        last = self.bist_start is not None and cycle == self._bist_end()
        output = Output(cycle, self.block_serial, self.position, out, {key: slots[key][0] for key in PATHS},
                        not self.free_block and not self.open_samples and known and not last)
        if self.release.out_range:
            self._flag_ranges(cycle, rx, slots, last)
        self.previous_magnitude = {key: slots[key][5] for key in PATHS}
        self.open_samples = max(0, self.open_samples - 1)
        self.outputs.append(output)
        return output

    def _flag_ranges(self, cycle, rx, slots, last):
        for receive in (0, 1):
            keys = ((0, receive), (1, receive))

            # Around an early strobe the crossbar may take a neighbouring estimate or zero, so only its magnitude
            # is bounded
            if self.open_samples:
                bounds = [self._magnitude_around(key, slots[key]) for key in keys]
                spans = [None if bound is None else ((-bound, bound),) * 2 for bound in bounds]
            else:
                spans = [slots[key][4] for key in keys]
            outcome = range_outcome(rx[receive], spans)

            # The sweep after BIST may clear the crossbar before the last sample reaches the output registers
            if last and outcome:
                outcome = None
            if outcome is not False:
                self.range_flags.load(cycle + OUTPUT_LOAD_EDGES, receive, outcome)

    def _magnitude_around(self, key, slot):
        """Largest estimate magnitude of a path from the sample before to two after, None where unbounded."""
        magnitudes = [self.previous_magnitude[key], slot[5]] + [entry[5] for entry in self.paths[key].pipeline]
        return None if None in magnitudes else max(magnitudes)

    def _restart(self):
        # Discard the interrupted block, its statistics and the solve in flight
        for path in self.paths.values():
            path.snapshot(complete=False)
        self.refcorr.swap()
        self.solve_pending = {}
        self.overrun_branches = set()
        self.block_unknown = False
        self.position = 0
        self.block_serial += 1
        self.free_block = self.free_next
        self.free_next = False

    def _block_end(self):
        snapshots = {key: path.snapshot(complete=True) for key, path in self.paths.items()}
        self.refcorr.swap()
        adapt_ended = self.block_adapt
        self.block_adapt = self.cfg.adapt
        self.blocks += 1
        unknown = self.block_unknown
        self.block_unknown = False

        # Solve the statistics of the block that ended, during the next one
        for receive in (0, 1):
            a, b = (0, receive), (1, receive)
            if not (adapt_ended and self.block_adapt and snapshots[a][1] and snapshots[b][1]):
                continue
            if self.free_block or unknown:
                raise ModelError("statistics of a block with an open coefficient set would be solved")
            updates = max(1, self.cfg.solver)
            if updates > self.updates_limit:
                if updates < UPDATES_OVERRUN:
                    raise ModelError(f"solver timing for N_u = {updates} is not specified")

                # The solver runs into its deadline and stops, so no result is committed
                self.overrun_branches.add(receive)
                continue
            matrix, delta = build_matrix(self.refcorr.solved, receive, self.load_shift)
            beta = snapshots[a][0] + snapshots[b][0]
            self.solve_pending[receive] = dcd(matrix, delta, beta, updates)

        self.position = 0
        self.block_serial += 1
        self.free_block = self.free_next
        self.free_next = False

    def _broadcast(self):
        # A BIST start cuts a broadcast that has not raised its swap, and a solver's broadcast ends at a time that
        # the specification leaves open
        first = self.block_start + 1
        if self._bist_stops(first, self.block_start + BROADCAST_SWAP - 2):
            self._cut_broadcast(known=not self.free_block, solved=not self.solve_pending)
            return
        if self._bist_stops(first, self.cycle):
            if self.overrun_branches:
                raise ModelError("BIST start in a block whose solver overruns")
            if self.solve_pending:
                self._cut_broadcast(known=False, solved=False)
                return

        # After an overrun no swap follows, and the memory of the branches in the solve is left unknown
        if self.overrun_branches:
            self.overrun = True
            for receive in self.overrun_branches:
                base = coefficient_index(0, receive, 0)
                self.memory[base:base + 2 * TAPS] = [None] * (2 * TAPS)
            self.overrun_branches = set()
            self.free_next = False
            self.coefficient_log.append((self.block_serial + 1, list(self.memory)))
            return

        # Commit the solve of this block, then load every partition for the next block
        for receive, dh in sorted(self.solve_pending.items()):
            base = coefficient_index(0, receive, 0)
            for offset, step in enumerate(dh):
                value = self.memory[base + offset]
                self.memory[base + offset] = (saturate(value[0] + step[0], COEF_BITS),
                                              saturate(value[1] + step[1], COEF_BITS))
            self.solves += 1
        self.solve_pending = {}

        # A write after this block began may miss its broadcast, so the next block is left open
        written = self.last_coefficient_write
        self.free_next = written is not None and written >= self.block_start

        # BIST that started after the broadcast cleared the memory that it carried
        memory = self.bist_memory if self.bist_block == self.block_serial else self.memory
        for key, path in self.paths.items():
            start = coefficient_index(key[0], key[1], 0)
            choices = None
            if self.free_next:
                choices = [{memory[index]} | self.block_values.get(index, set()) for index in range(start, start + TAPS)]
            path.load(memory[start:start + TAPS], choices)
        self.coefficient_log.append((self.block_serial + 1, list(self.memory)))

    def _cut_broadcast(self, known, solved):
        """No swap follows this block. Unknown active sets are those of a cut whose timing decides them."""
        self.solve_pending = {}
        self.overrun_branches = set()
        if not solved:
            self.solves_known = False
        if not known:
            for path in self.paths.values():
                path.load([None] * TAPS)
        self.free_next = False
        self.coefficient_log.append((self.block_serial + 1, list(self.memory)))

    # BIST, counted in clk edges from the one at which BUSY rises

    def _bist_end(self):
        return self.bist_start + BIST_CYCLES

    def _bist_busy(self, edge):
        return self.bist_start is not None and self.bist_start <= edge < self._bist_end()

    def _bist_sweep(self, cycle):
        """True where the sweep after BIST runs in the cycle that begins at this edge."""
        if self.bist_start is None:
            return False
        first = self._bist_end() + 1
        return first <= cycle < first + BIST_SWEEP_CYCLES

    def _bist_stops(self, first, last):
        """True where BIST holds the solver and the loader in some cycle from first to last."""
        if self.bist_start is None:
            return False
        end = self._bist_end()
        spans = ((self.bist_start - 1, end - 1), (end + 1, end + BIST_SWEEP_CYCLES))
        return any(low <= last and first <= high for low, high in spans)

    def _exactly(self, check, edge):
        """Evaluate check at the sample edge, which a crossing near a clk edge may take one cycle later."""
        value = check(edge)
        if not self.edge_exact and check(edge + 1) != value:
            raise ModelError(f"the outcome of an access depends on whether it crosses at edge {edge} or later")
        return value

    def _sample_refused(self, edge):
        """The sample side refuses an access while the sweep after BIST runs in the cycle before its edge."""
        return self._exactly(lambda at: self._bist_sweep(at - 1), edge)

    def _bus_side_refused(self, edge):
        """ID and settings accesses are refused during the sweep after BIST, as the bus side learns of it."""
        if self.bist_start is None:
            return False
        end = self._bist_end()
        if end + 2 + BUS_SIDE_LAG <= edge <= end + 1 + BIST_SWEEP_CYCLES:
            return True
        if end + 2 <= edge <= end + 1 + BIST_SWEEP_CYCLES + BUS_SIDE_LAG:
            raise ModelError(f"bus-side access at edge {edge}, at an end of the sweep after BIST")
        return False

    def _enable_refused(self, edge):
        """A settings write that enables the canceller is refused while BIST runs."""
        if self.bist_start is None:
            return False
        end = self._bist_end()
        if self.bist_start + BUS_SIDE_LAG <= edge < end - BUS_SIDE_LAG:
            return True
        if self.bist_start - BUS_SIDE_LAG <= edge < end + BUS_SIDE_LAG:
            raise ModelError(f"enabling settings write at edge {edge}, near a start or end of BIST")
        return False

    # APB, with every access at its sample edge

    def _in_reset(self, edge):
        if edge < self.sweep_min:
            return True
        if edge < self.sweep_max:
            raise ModelError(f"APB access at edge {edge} may fall inside the initialization sweep")
        return False

    def _refused(self, edge, address):
        if self._in_reset(edge):
            return True
        if address not in BUS_SIDE and self._sample_refused(edge):
            return True
        return self._bus_side_refused(edge)

    def _coefficient_refused(self, edge):
        return self._exactly(lambda at: self._bist_busy(at) or self._bist_sweep(at), edge)

    def _enabled(self):
        if self.bus.enable != self.cfg.enable:
            raise ModelError("CTRL.ENABLE is written but not yet applied")
        return self.cfg.enable

    def _check_solve_conflict(self, index):
        if (index // (2 * TAPS)) in self.solve_pending and self.position not in READ_POSITIONS:
            raise ModelError("coefficient access while the solver may be writing the same branch")

    def apb_write(self, edge, address, data, cut=False):
        """Returns True for OKAY and False for PSLVERR."""
        self._advance(edge)
        address &= 0xFFC
        if self._refused(edge, address):
            return False
        if address in (CTRL, SOLVER) or address in DELAY:
            return self._write_settings(edge, address, data, cut)
        if address == STATUS:
            self.rx_error &= not data & 1
            self.tx_error &= not data & 2
            self.overrun &= not data & 4
            if self.release.out_range:
                bits = data >> OUT_RANGE_SHIFT & 3
                self._exactly(lambda at: self.range_flags.after_clear(at, bits, edge + 2), edge)
                self.range_flags.clear(edge, bits)
            return True
        if address == BIST:
            if data & 1:
                if self._exactly(lambda at: self._bist_busy(at) or self._bist_sweep(at), edge) or self._enabled():
                    return False
                if not self.edge_exact:
                    raise ModelError(f"BIST start at edge {edge}, whose crossing is too close to a clk edge")
                if self.coefficient_edge is not None and edge - self.coefficient_edge < BIST_GUARD:
                    raise ModelError("BIST start while a coefficient access may still wait for the memory")
                self.bist_start = edge + BIST_START_EDGES
                self.bist_memory = list(self.memory)
                self.bist_block = self.block_serial
                self.bist_swept = False
                self.memory = [(0, 0)] * COEF_COUNT
            return True
        if COEF <= address < COEF + 4 * COEF_COUNT:
            if self._coefficient_refused(edge):
                return False
            self.coefficient_edge = edge
            index = (address - COEF) >> 2
            if index // (2 * TAPS) in self.solve_pending:
                raise ModelError("APB coefficient write in a block in which the solver writes the same branch")
            value = (to_signed(data >> 16, COEF_BITS), to_signed(data, COEF_BITS))
            if value != self.memory[index]:
                self.block_values.setdefault(index, {self.memory[index]}).add(value)
                self.memory[index] = value
                self.last_coefficient_write = edge
            return True
        return False

    def _write_settings(self, edge, address, data, cut):
        bundle = self.bus.copy()
        if address == CTRL:
            bundle.enable = bool(data & 1)
            bundle.adapt = bool(data & 2)
            if bundle.enable and self._enable_refused(edge):
                return False
        elif address == SOLVER:
            bundle.solver = data & 0x3F
        else:
            if not DELAY_MIN <= data <= DELAY_MAX:
                return False
            bundle.delays[DELAY[address]] = data
        if cut:
            # A write that presetn cuts takes full effect or none
            if bundle != self.bus:
                raise ModelError("a write that presetn may cut must carry the settings in effect")
            self.pending_unsure = True
            return True
        self.bus = bundle
        self.pending = True
        return True

    def apb_read(self, edge, address):
        """Returns (okay, value)."""
        self._advance(edge)
        address &= 0xFFC

        # VERSION is answered by the bus side alone, whatever rst_n, the sweep or BIST are doing
        if address == VERSION:
            return True, self.release.version
        if self._refused(edge, address):
            return False, 0
        if address == ID:
            return True, ID_VALUE
        if address == CTRL:
            return True, int(self.bus.enable) | int(self.bus.adapt) << 1
        if address == SOLVER:
            return True, self.bus.solver
        if address in DELAY:
            return True, self.bus.delays[DELAY[address]]
        if address == STATUS:
            return True, self.status(edge)
        if address == BLOCKS:
            if self.solve_pending and self.position not in READ_POSITIONS:
                raise ModelError("BLOCKS read while a solve may complete")
            return True, (self.solves & 0xFFFF) << 16 | (self.blocks & 0xFFFF)
        if address == BIST:
            if self.bist_start is None:
                return True, 0
            if self._exactly(self._bist_busy, edge):
                return True, 1
            return True, 2 | int(self.bist_failing != 0) << 2 | self.bist_failing << 8
        if COEF <= address < COEF + 4 * COEF_COUNT:
            if self._coefficient_refused(edge):
                return False, 0
            self.coefficient_edge = edge
            index = (address - COEF) >> 2
            self._check_solve_conflict(index)
            value = self.memory[index]
            if value is None:
                raise ModelError("coefficient read that a solver overrun left unknown")
            return True, to_unsigned(value[0], 16) << 16 | to_unsigned(value[1], 16)
        return False, 0

    def status(self, edge):
        if self.overrun_branches and self.position is not None and self.position > 200:
            raise ModelError("STATUS.OVERRUN may or may not be set yet")
        busy = self._exactly(self._bist_busy, edge)
        value = (int(self.rx_error) | int(self.tx_error) << 1 | int(self.overrun) << 2
                 | int(self.pending) << 3 | int(busy) << 4)
        self.status_open = 0
        if not self.release.out_range:
            return value

        # A flag that differs between the two edges at which the access may cross is left open, like one that
        # the model cannot know
        flags = self.range_flags.seen(edge)
        if not self.edge_exact:
            later = self.range_flags.seen(edge + 1)
            flags = [flag if flag == other else None for flag, other in zip(flags, later)]
        self.range_flags.settle(edge)
        for branch, flag in enumerate(flags):
            if flag is None:
                self.status_open |= 1 << (OUT_RANGE_SHIFT + branch)
            else:
                value |= flag << (OUT_RANGE_SHIFT + branch)
        return value


# Stimulus and requests

@dataclass
class Line:
    cycle: int
    rx_strobe: bool
    tx_strobe: bool
    tx: tuple = ((0, 0), (0, 0))
    rx: tuple = ((0, 0), (0, 0))


@dataclass
class Request:
    cycle: int
    action: str
    address: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    cut: bool = False
    reset_cut: bool = False
    okay: bool = None
    value: int = None
    edge: int = None
    exact: bool = True
    open_bits: int = 0


def run(lines, requests, model=None):
    """Run stimulus lines, and APB or reset requests, in cycle order; fills in the responses.

    An access runs at its sample edge. One that rst_n cuts (reset_cut) ends with PSLVERR.
    """
    model = model or Canceller()
    items = [(line.cycle, 0, number, line) for number, line in enumerate(lines)]
    for number, request in enumerate(requests):
        time = request.cycle
        if request.action in ("write", "read"):
            request.edge, request.exact = sample_edge(request.cycle)
            time = request.edge
        items.append((time, 1, number, request))
    items.sort(key=lambda item: item[:3])
    for cycle, kind, _, item in items:
        if kind == 0:
            model.clock(cycle, item.rx_strobe, item.tx_strobe, item.tx, item.rx)
            continue
        model.edge_exact = item.exact
        if item.action in ("write", "read") and item.reset_cut:
            item.okay = False
        elif item.action == "write":
            item.okay = model.apb_write(item.edge, item.address, item.data, item.cut)
        elif item.action == "read":
            item.okay, item.value = model.apb_read(item.edge, item.address)

            # A range flag that the model leaves open is taken out of the read's mask
            if item.okay and item.address & 0xFFC == STATUS:
                item.open_bits = model.status_open & item.mask
                item.mask &= ~item.open_bits
            if item.okay and item.address & 0xFFC == STATUS and item.mask & 8 and model.pending_unsure:
                raise ModelError("STATUS.PENDING after a write that presetn may have cut")
            if item.okay and item.address & 0xFFC == BLOCKS and item.mask >> 16 and not model.solves_known:
                raise ModelError("BLOCKS read of a solve count that a BIST start left open")
            if item.value is not None:
                item.value &= item.mask
        elif item.action in ("rst_n", "test_reset"):
            model.rst_n(cycle, item.data)
        elif item.action == "presetn":
            model.presetn(cycle, item.data)
        else:
            raise ValueError(item.action)
    return model
