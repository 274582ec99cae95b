"""Transaction-level model of the fsync top."""

from model import frontend, result
from model.fixed import unpack_iq

# Input word types
SAMPLE = 0
MARKER = 1
CONFIG = 2
CONFIG_LAST = 3

# Packet kinds
KIND_NOP = 0
KIND_CONTROL = 1
KIND_PILOT = 2
KIND_GRAM = 3
KIND_HYPOTHESES = 4

# Control registers: address, name, width, reset value
REGISTERS = (
    (0x00, "FREQ", 24, 0),
    (0x01, "CAPTURE_LEN", 10, 320),
    (0x02, "PILOT_START", 9, 16),
    (0x03, "THRESH", 32, 1),
    (0x04, "MAX_ITER", 5, 16),
    (0x05, "B_SHIFT", 5, 16),
    (0x06, "GN_STEPS", 2, 2),
    (0x07, "GN_FLOOR", 32, 1),
    (0x08, "GRID_STEP", 16, 0x0800),
)
ADDRESS = {name: address for address, name, _, _ in REGISTERS}
NAME = {address: name for address, name, _, _ in REGISTERS}
WIDTH = {address: width for address, _, width, _ in REGISTERS}

HISTORY_HALF = 512
PILOT_LENGTH = 256
GRAM_WORDS = 256
GRID_POINTS = 8
MAX_HYPOTHESES = 12
PHASE_MASK = (1 << 24) - 1

# Status flags
FLAG_GRAM_WRITTEN = 1 << 2
FLAG_FRAMES_SKIPPED = 1 << 5
FLAG_BAD_PACKET = 1 << 6

# Word 0 fields the testbench decides from the run: sequence, skipped count, frames_skipped
WORD0_BENCH_MASK = ((1 << 64) - 1) & ~(((1 << 24) - 1) << 40) & ~FLAG_FRAMES_SKIPPED


def reads_as(registers):
    """Register values as the estimator sees them."""
    values = {NAME[address]: value for address, value in registers.items()}
    if values["CAPTURE_LEN"] == 0 or values["CAPTURE_LEN"] > 512:
        values["CAPTURE_LEN"] = 512
    if values["THRESH"] == 0:
        values["THRESH"] = 1
    if values["MAX_ITER"] == 0 or values["MAX_ITER"] > 16:
        values["MAX_ITER"] = 16
    if values["GN_STEPS"] == 3:
        values["GN_STEPS"] = 2
    return values


def gram_position(index):
    """Row and column of Gram data word `index`."""
    j = index & 1
    bank = (index >> 1) & 3
    column = (index >> 3) & 15
    half = (index >> 7) & 1
    return 8 * half + 2 * bank + j, column


class Window:
    """A captured pilot window and the configuration its estimate uses."""

    def __init__(self, frame, samples, capture_len, pilot_start):
        self.frame = frame
        self.samples = samples
        self.capture_len = capture_len
        self.pilot_start = pilot_start
        self.registers = None
        self.pilots = None
        self.gram = None
        self.gram_valid = 0
        self.hypotheses = None
        self.bad_packet = False
        self.bad_packet_unknown = False
        self.gram_written = False

    def history(self, fill):
        """The 512 samples the estimator may read; beyond the window, `fill` stands for old contents."""
        return list(self.samples) + [fill(n) for n in range(len(self.samples), HISTORY_HALF)]


class Fsync:
    """Input words in, derotated samples and captured windows out.

    An estimate is taken to start as soon as its window is complete, so configuration,
    pilot swaps and the bad_packet flag are sampled there. Stimulus must hold to that:
    nothing that changes them may arrive between a window's last sample and the start of
    its estimate.
    """

    def __init__(self):
        self.pilot_memory = {antenna: [[(0, 0)] * PILOT_LENGTH for _ in range(2)] for antenna in "AB"}
        self.gram_memory = {grid: [[(0, 0)] * 16 for _ in range(16)] for grid in range(GRID_POINTS)}
        self.markers = 0
        self.windows = []
        self.estimating = None
        self.core_reset()

    # Resets

    def core_reset(self):
        self.registers = {address: reset for address, _, _, reset in REGISTERS}
        self.frequency = 0
        self.phase = None
        self.capture = None
        self.active_copy = {"A": 0, "B": 0}
        self.swap_requested = {"A": False, "B": False}
        self.gram_valid = 0
        self.hypotheses = []
        self.bad_packet = False
        self.bad_packet_unknown = False
        self.packet = None
        self.discarding = True
        self.estimating = None

    def sample_reset(self):
        if self.packet is not None:
            self.bad_packet = True
        self.packet = None
        self.discarding = True
        self.capture = None
        self.phase = None

    # Input words

    def word(self, word_type, data):
        """One input word; returns (derotated word, frame bit) for a sample, else None."""
        data &= 0xFFFFFFFF
        if word_type in (SAMPLE, MARKER):
            if self.packet is not None:
                self.bad_packet = True
                self.packet = None
            self.discarding = False
            return self._sample(word_type == MARKER, data)
        if self.discarding:
            # Whether the discarded rest of a cut packet counts as a dropped packet is not specified
            if word_type == CONFIG:
                self.bad_packet_unknown = True
            if word_type == CONFIG_LAST:
                self.discarding = False
            return None
        self._config(word_type == CONFIG_LAST, data)
        return None

    def _sample(self, marker, data):
        if marker:
            self.frequency = self.registers[ADDRESS["FREQ"]]
            self.phase = 0
        elif self.phase is None:
            if self.frequency != self.registers[ADDRESS["FREQ"]]:
                raise ValueError("FREQ was written since the last marker; the step after a reset is not fixed")
            self.phase = 0
        else:
            self.phase = (self.phase + self.frequency) & PHASE_MASK
        i, q = frontend.derotate(unpack_iq(data), self.phase)
        derotated = ((i & 0xFFFF) << 16) | (q & 0xFFFF)

        # Capture, restarted by every marker
        if marker:
            self.markers += 1
            values = reads_as(self.registers)
            self.capture = Window(self.markers, [], values["CAPTURE_LEN"], values["PILOT_START"])
        if self.capture is not None:
            self.capture.samples.append((i, q))
            if len(self.capture.samples) == self.capture.capture_len:
                self._start_estimate(self.capture)
                self.windows.append(self.capture)
                self.capture = None
        return derotated, marker

    def _start_estimate(self, window):
        for antenna in "AB":
            if self.swap_requested[antenna]:
                self.active_copy[antenna] ^= 1
                self.swap_requested[antenna] = False
        values = reads_as(self.registers)
        values["CAPTURE_LEN"] = window.capture_len
        values["PILOT_START"] = window.pilot_start
        window.registers = values
        window.pilots = {antenna: list(self.pilot_memory[antenna][self.active_copy[antenna]]) for antenna in "AB"}
        window.gram = {grid: [list(row) for row in self.gram_memory[grid]] for grid in range(GRID_POINTS)}
        window.gram_valid = self.gram_valid
        window.hypotheses = list(self.hypotheses)
        window.bad_packet = self.bad_packet
        window.bad_packet_unknown = self.bad_packet_unknown
        self.bad_packet = False
        self.bad_packet_unknown = False

    # Configuration packets

    def _config(self, last, data):
        if self.packet is None:
            self.packet = {"header": data, "kind": data >> 28, "data": []}
        else:
            self._data_word(data)
        if last:
            packet = self.packet
            self.packet = None
            if not self._commit(packet):
                self.bad_packet = True

    def _data_word(self, data):
        packet = self.packet
        index = len(packet["data"])
        packet["data"].append(data)
        header = packet["header"]
        if packet["kind"] == KIND_PILOT and index < PILOT_LENGTH:
            antenna = "B" if (header >> 16) & 1 else "A"
            if index == 0:
                self.swap_requested[antenna] = False
            self.pilot_memory[antenna][1 - self.active_copy[antenna]][index] = unpack_iq(data)
        elif packet["kind"] == KIND_GRAM and index < GRAM_WORDS:
            grid = header & 7
            if index == 0:
                self.gram_valid &= ~(1 << grid)
            row, column = gram_position(index)
            self.gram_memory[grid][row][column] = unpack_iq(data)
            if self.estimating is not None:
                self.estimating.gram_written = True

    def _commit(self, packet):
        kind = packet["kind"]
        header = packet["header"]
        words = packet["data"]
        if kind == KIND_NOP:
            return True
        if kind == KIND_CONTROL:
            start = header & 0xFF
            if not 1 <= len(words) <= 16 or start + len(words) - 1 > 15:
                return False
            for offset, value in enumerate(words):
                address = start + offset
                if address in WIDTH:
                    self.registers[address] = value & ((1 << WIDTH[address]) - 1)
            return True
        if kind == KIND_PILOT:
            if len(words) != PILOT_LENGTH:
                return False
            self.swap_requested["B" if (header >> 16) & 1 else "A"] = True
            return True
        if kind == KIND_GRAM:
            if len(words) != GRAM_WORDS:
                return False
            self.gram_valid |= 1 << (header & 7)
            return True
        if kind == KIND_HYPOTHESES:
            count = header & 0xF
            if not 1 <= count <= MAX_HYPOTHESES or len(words) != count:
                return False
            self.hypotheses = [((word >> 16) & 7, _signed16(word & 0xFFFF)) for word in words]
            return True
        return False


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def estimate_window(window, fill=lambda n: (0, 0)):
    """Result words and their compare masks for an estimate of `window`."""
    from model import estimator

    outcome = estimator.estimate(window.history(fill), window.pilots, window.gram, window.gram_valid,
                                 window.hypotheses, dict(window.registers))
    flags = outcome["flags"]
    if window.gram_written:
        flags |= FLAG_GRAM_WRITTEN
    if window.bad_packet:
        flags |= FLAG_BAD_PACKET
    fields = {
        "seq": 0,
        "skipped": 0,
        "best_hyp": outcome["best_hyp"],
        "hyp_count": len(window.hypotheses),
        "delay": outcome["delay"],
        "flags": flags,
        "best_iters": outcome["best_iters"],
        "gn_steps": outcome["gn_steps"],
        "cost": outcome["cost"],
        "iter_counts": outcome["iter_counts"],
    }
    words = result.pack(fields, outcome["taps"])
    masks = [(1 << 64) - 1] * len(words)
    masks[0] = WORD0_BENCH_MASK
    if window.bad_packet_unknown and not window.bad_packet:
        words[0] &= ~FLAG_BAD_PACKET
        masks[0] &= ~FLAG_BAD_PACKET
    return words, masks, outcome
