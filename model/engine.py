"""Engine-level reference of Ghaghara-FDP: banks, select, marks, swap, rounds, windows and frames."""

import copy

import numerics as nm

CTRL = 0x000
STATUS = 0x004
SOLVE = 0x008
THRESHOLD = 0x00C
SWAP_ROUND = 0x010
SWAP_ARM = 0x014
ROUND = 0x018
FRAMES = 0x01C
SELECT0 = 0x020
SELECT1 = 0x024
MARKS0 = 0x028
MARKS1 = 0x02C
ERR_ALIGN = 0x030
ERR_BROKEN = 0x034
SOLVER_CYCLES = 0x038
PILOT = 0x400
BANK_A = 0x800
BANK_B = 0xC00

# steps of a transfer at which a core reset can meet it, in the order of the interface's table
CUT_STEPS = ("before", "taken", "performed", "acknowledged", "crossing", "answered")

PAIRS = 33
ROWS = 128
BEATS_IN = 64

STATUS_INIT = 1 << 0
STATUS_SOLVER_BUSY = 1 << 1
STATUS_SWAP_PENDING = 1 << 2
STATUS_ENGINE_BUSY = 1 << 3
STATUS_ROUND_KNOWN = 1 << 4
STATUS_SOLVER_DONE = 1 << 5

# core cycles after rst_n rises in cycle r
RESET_LAST = 65
INIT_FIRST_WRITE = 67
INIT_LAST_WRITE = 130
INIT_STATUS_LAST = 131
INIT_CHECK_LAST = 131
READY_FIRST = 132

# core cycles after a frame's first beat is on the ports
LATENCY = 257
OUTPUT_BEATS = 24
SLOT = 64
LAST_BEAT_OUT = LATENCY + OUTPUT_BEATS - 1

# rounds that the prediction must run past SWAP_ROUND before it overrides a frame's own round
OVERRUN = 1 << 15


class Unknown(Exception):
    """Raised when a read asks for a value that the engine's history does not fix."""


def pair_rows(pair):
    if pair in (0, 32):
        return [pair]
    return [pair, 64 - pair]


def round_reached(current, target):
    return (current - target) % 65536 < 32768


def missing_zeroed(samples, missing):
    out = list(samples)
    for beat in missing:
        out[2 * beat] = 0
        out[2 * beat + 1] = 0
    return out


def beat_words(samples):
    """Input port words (in_data) of a frame, earlier sample in bits 11:0."""
    return [(samples[2 * n] & 0xFFF) | ((samples[2 * n + 1] & 0xFFF) << 12) for n in range(BEATS_IN)]


def output_words(samples, words):
    """Expected output beats as {out_odd_data, out_even_data} words."""
    return [(odd << 16) | even for even, odd in nm.frame_beats(samples, words)]


def init_status(offset):
    """STATUS.init of a read that executes `offset` cycles after rst_n rises."""
    return offset <= INIT_STATUS_LAST


def init_refuses(offset):
    """Whether initialisation refuses a transfer checked `offset` cycles after rst_n rises."""
    return offset <= INIT_CHECK_LAST


def busy_after_start(offset):
    """STATUS.engine_busy of a read that executes `offset` cycles after the first beat of the last frame."""
    return 0 <= offset <= LAST_BEAT_OUT


def second_start(offset):
    """Outcome of an in_sof `offset` cycles after the first beat of the only frame in the engine."""
    if offset > LAST_BEAT_OUT or offset % SLOT == 0:
        return "start"
    return "misaligned"


class Engine:
    def __init__(self):
        self.pilot = [None] * ROWS
        self.bank = [[None] * ROWS, [None] * ROWS]
        self.core_reset()

    def copy(self):
        return copy.deepcopy(self)

    # resets

    def core_reset(self):
        self.phase = "reset"
        self.enable = False
        self.threshold = 0x1000
        self.swap_round = 0
        self.staging = 0
        self.select = [0] * PAIRS
        self.marks = set()
        self.written = [False] * 64
        self.pending = False
        self.armed_marks = set()
        self.overrun = False
        self.passed = False
        self.start_outcome = None
        self.round = 0
        self.round_known = False
        self.frames = 0
        self.err_align = 0
        self.err_broken = 0
        self.solver_busy = False
        self.solver_done = False
        self.engine_busy = False
        for bank in self.bank:
            bank[0] = nm.PASS_WORD0
            for row in range(1, 64):
                bank[row] = nm.PASS_WORD

    def reset_released(self):
        self.phase = "init"

    def init_done(self):
        self.phase = "ready"

    # status

    def status(self):
        value = 0
        if self.phase != "ready":
            value |= STATUS_INIT
        if self.solver_busy:
            value |= STATUS_SOLVER_BUSY
        if self.pending:
            value |= STATUS_SWAP_PENDING
        if self.engine_busy:
            value |= STATUS_ENGINE_BUSY
        if self.round_known:
            value |= STATUS_ROUND_KNOWN
        if self.solver_done:
            value |= STATUS_SOLVER_DONE
        return value

    def active_words(self, select=None):
        select = self.select if select is None else select
        words = []
        for row in range(64):
            word = self.bank[select[nm.pair_of_row(row)]][row]
            if word is None:
                raise Unknown(f"active row {row} was never written")
            words.append(word)
        return words

    def select_next(self):
        return [bit ^ (1 if pair in self.armed_marks else 0) for pair, bit in enumerate(self.select)]

    # APB

    def apb(self, addr, write, data=0):
        """One transfer. Returns (pslverr, prdata); prdata is None where the engine fixes no value."""
        addr &= 0xFFC
        if self.phase == "reset":
            return True, 0
        if addr >= PILOT:
            return self._window(addr, write, data)
        handler = self._registers().get(addr)
        if handler is None:
            return True, 0
        return handler(write, data)

    def _registers(self):
        return {
            CTRL: self._ctrl,
            STATUS: self._read_only(lambda: self.status()),
            SOLVE: self._solve,
            THRESHOLD: self._threshold,
            SWAP_ROUND: self._swap_round,
            SWAP_ARM: self._swap_arm,
            ROUND: self._read_only(lambda: self.round | (int(self.round_known) << 16)),
            FRAMES: self._read_only(lambda: self.frames),
            SELECT0: self._read_only(lambda: self._bits(self.select, 0)),
            SELECT1: self._read_only(lambda: self.select[32]),
            MARKS0: self._read_only(lambda: self._set_bits(self.marks, 0)),
            MARKS1: self._read_only(lambda: int(32 in self.marks)),
            ERR_ALIGN: self._counter("err_align"),
            ERR_BROKEN: self._counter("err_broken"),
            SOLVER_CYCLES: self._read_only(lambda: None),
        }

    @staticmethod
    def _bits(bits, first):
        return sum(bit << i for i, bit in enumerate(bits[first:first + 32]))

    @staticmethod
    def _set_bits(members, first):
        return sum(1 << (pair - first) for pair in members if first <= pair < first + 32)

    def _read_only(self, value):
        def handler(write, data):
            if write:
                raise Unknown("write to a read-only register is not specified")
            return False, value()
        return handler

    def _counter(self, name):
        def handler(write, data):
            if write:
                setattr(self, name, 0)
                return False, 0
            return False, getattr(self, name)
        return handler

    def _ctrl(self, write, data):
        if write:
            self.enable = bool(data & 1)
            return False, 0
        return False, int(self.enable)

    def _threshold(self, write, data):
        if write:
            self.threshold = data & 0xFFFF
            return False, 0
        return False, self.threshold

    def _swap_round(self, write, data):
        if write:
            if self.pending:
                return True, 0
            self.swap_round = data & 0xFFFF
            return False, 0
        return False, self.swap_round

    def _solve(self, write, data):
        if not write:
            return False, 0
        if not data & 1:
            return False, 0
        if self.phase != "ready" or self.solver_busy or self.pending:
            return True, 0
        self._run_solver()
        return False, 0

    def _swap_arm(self, write, data):
        if not write:
            return False, 0
        if not data & 1:
            return False, 0
        if self.phase != "ready" or self.solver_busy or self.pending:
            return True, 0
        if self.round_known and round_reached(self.round, self.swap_round):
            return True, 0
        self.pending = True
        self.armed_marks = set(self.marks)
        return False, 0

    def swap_arm_at(self, offset, frame_round, lead=None):
        """An arm that takes effect `offset` core cycles after the start cycle S of the next frame, whose own round is
        `frame_round`. `lead` is how many cycles before S the predicted ROUND first reads SWAP_ROUND or later (0 when
        in S itself), or None when it does not by S or the round is unknown. Returns (pslverr, prdata)."""
        assert -16 <= offset <= 16, "the arm must take effect within 16 cycles of the frame's start"
        if self.phase != "ready" or self.solver_busy or self.pending:
            return True, 0
        own = round_reached(frame_round, self.swap_round)

        # the arm is judged in its decode cycle, E - 2, from the prediction before S and the own round from S on
        decode = offset - 2
        if decode < 0:
            judged = self.round_known and lead is not None and decode >= -lead
        else:
            judged = own
        if judged:
            return True, 0
        self.pending = True
        self.armed_marks = set(self.marks)

        # an arm that takes effect in S + 1 or earlier still decides that frame, from its own round
        self.start_outcome = own if offset <= 1 else False
        return False, 0

    def apb_cut(self, addr, write, data, step):
        """A transfer that a core reset meets at `step` (one of CUT_STEPS). Returns (pslverr, prdata) as the APB side
        takes them, and leaves the engine in reset."""
        if step not in CUT_STEPS:
            raise ValueError(f"step {step!r} is not one of {', '.join(CUT_STEPS)}")
        if step in ("before", "taken"):
            result = True, 0
        else:
            result = self.apb(addr, write, data)
            if step == "performed":
                result = True, 0
        self.core_reset()
        return result

    def _window(self, addr, write, data):
        high = (addr >> 2) & 1
        if addr < BANK_A:
            word = (addr - PILOT) >> 3
            if self.solver_busy:
                return True, 0
            if write:
                if high:
                    self.pilot[word] = ((data & 0xFFFFFFFF) << 32) | self.staging
                else:
                    self.staging = data & 0xFFFFFFFF
                return False, 0
            if self.pilot[word] is None:
                raise Unknown(f"pilot word {word} was never written")
            return False, (self.pilot[word] >> (32 * high)) & 0xFFFFFFFF
        bank = 0 if addr < BANK_B else 1
        row = (addr & 0x3FF) >> 3
        if not write:
            if self.enable or self.engine_busy or self.phase != "ready":
                return True, 0
            if self.bank[bank][row] is None:
                raise Unknown(f"bank {bank} row {row} was never written")
            return False, (self.bank[bank][row] >> (32 * high)) & 0xFFFFFFFF
        if self.phase != "ready" or self.solver_busy or self.pending:
            return True, 0
        if row < 64 and self.select[nm.pair_of_row(row)] == bank:
            return True, 0
        if not high:
            self.staging = data & 0xFFFFFFFF
            return False, 0
        self.bank[bank][row] = ((data & 0xFFFFFFFF) << 32) | self.staging
        if row < 64:
            self.written[row] = True
            pair = nm.pair_of_row(row)
            if all(self.written[r] for r in pair_rows(pair)):
                self.marks.add(pair)
        return False, 0

    # solver

    def _run_solver(self):
        pilots = self.pilot[:64]
        if any(word is None for word in pilots):
            raise Unknown("solve with pilot words that were never written")
        well, rows = nm.solve(pilots, self.threshold)
        for row, word in rows.items():
            self.bank[1 - self.select[nm.pair_of_row(row)]][row] = word
        self.marks = set(well)
        self.written = [False] * 64
        self.solver_busy = True
        self.solver_done = False
        self.last_well = well

    def solver_finished(self):
        self.solver_busy = False
        self.solver_done = True

    # frames and rounds

    def idle_slots(self, slots):
        """The round estimate advances while no frame arrives. The slots before a frame count up to and including
        its start cycle, in which ROUND still shows the estimate. Once it has run OVERRUN rounds past SWAP_ROUND
        since the last frame, the next frame switches whatever its own round."""
        if not self.round_known:
            return
        for _ in range(slots):
            self.round = (self.round + 1) % 65536
            if self.round == self.swap_round:
                self.passed = True
            if self.passed and self.round == (self.swap_round + OVERRUN) % 65536:
                self.overrun = True

    def misaligned_sof(self):
        self.err_align = min(self.err_align + 1, 0xFFFF)

    def frame(self, samples, frame_round, missing=()):
        """An accepted frame. Returns (input samples as taken, active words, tagged)."""
        assert self.phase == "ready" and self.enable
        self.frames = (self.frames + 1) % (1 << 32)
        self.round = frame_round & 0xFFFF
        self.round_known = True
        if missing:
            self.err_broken = min(self.err_broken + 1, 0xFFFF)
        tagged = self.pending and (self.overrun or round_reached(self.round, self.swap_round))
        if self.start_outcome is not None:
            tagged = self.pending and self.start_outcome
            self.start_outcome = None
        self.overrun = False
        self.passed = False
        if tagged:
            self.select = self.select_next()
            self.marks = set()
            self.armed_marks = set()
            self.written = [False] * 64
            self.pending = False
        taken = missing_zeroed(samples, missing)
        return taken, self.active_words(), tagged
