# ============================================================================
# diffa_model.py -- bit-exact stream model of Diffa-CAE
# ============================================================================
"""Bit-exact stream model of Diffa-CAE.

Each operator is written as the rounding of an exact operation, in the manner
of "The FloPoCo arithmetic core generator: past, present and future", section
"Fantastic arithmetic beasts (and where to find them)": the model states the
exact value and the rounding applied to it, and the test vectors are derived
from that statement.
"""

from dataclasses import dataclass, field

LANES       = 16
COLUMNS     = 256
COST_BITS   = 9
COST_MASK   = (1 << COST_BITS) - 1
STATE_LIMIT = (1 << 15) - 1
TABLE_SIZE  = 64
K_MAX       = 63
LAST_ROW_MAX    = (1 << 11) - 1
LAST_STRIPE_MAX = (1 << 4) - 1

LR_SHIFT = 5
RL_SHIFT = 6
V_SHIFT  = 6

GUIDE_LSB  = 9 * LANES
WINNER_LSB = 9 * LANES
IN_DATA_BITS  = GUIDE_LSB + 24
OUT_DATA_BITS = WINNER_LSB + 16


# ============================================================================
# Beats and configuration
# ============================================================================

@dataclass(frozen=True)
class Config:
    pass_number: int
    last_row:    int
    last_stripe: int
    table_h:     tuple
    table_v:     tuple

    def __post_init__(self):
        if self.pass_number not in (1, 2):
            raise ValueError(f"pass must be 1 or 2, not {self.pass_number}")
        if not 0 <= self.last_row <= LAST_ROW_MAX:
            raise ValueError(f"LAST_ROW {self.last_row} out of range")
        if not 0 <= self.last_stripe <= LAST_STRIPE_MAX:
            raise ValueError(f"LAST_STRIPE {self.last_stripe} out of range")
        for name in ("table_h", "table_v"):
            table = tuple(getattr(self, name))
            if len(table) != TABLE_SIZE or not all(0 <= k <= K_MAX for k in table):
                raise ValueError(f"{name} needs {TABLE_SIZE} entries of 0 to {K_MAX}")
            object.__setattr__(self, name, table)

    @property
    def rows_per_stripe(self):
        return self.last_row + 1

    @property
    def beats_per_frame(self):
        return (self.last_row + 1) * (self.last_stripe + 1) * COLUMNS


@dataclass(frozen=True)
class InputBeat:
    costs: tuple
    guide: tuple
    tlast: bool = False
    tuser: bool = False


@dataclass(frozen=True)
class OutputBeat:
    costs:       tuple
    winner:      int
    winner_cost: int
    tlast:       bool
    tuser:       bool


@dataclass(frozen=True)
class FrameReport:
    tlast_error: bool
    tuser_error: bool

    @property
    def any_error(self):
        return self.tlast_error or self.tuser_error


@dataclass
class Result:
    beats:      list = field(default_factory=list)
    frames:     list = field(default_factory=list)
    discarded:  int = 0
    pending:    int = 0
    peak_state: int = 0


# ============================================================================
# Operators
# ============================================================================

def lane_step(x, k, previous):
    """s = x + floor((k*previous + 32)/64).

    This is x + k*previous/64 rounded half up. The assertion holds the state
    to 15 bits unsigned, which the hardware never widens.
    """
    state = x + ((k * previous + 32) >> 6)
    assert 0 <= state <= STATE_LIMIT, f"lane state {state} exceeds 15 bits"
    return state


def hand_on(state, shift):
    """floor(state / 2^shift) truncated to 9 bits."""
    return (state >> shift) & COST_MASK


def edge(pixel, neighbour):
    """Largest absolute channel difference, exact and 8-bit."""
    return max(abs(a - b) for a, b in zip(pixel, neighbour))


def weight(table, difference):
    """Table entry at floor(difference / 4)."""
    return table[difference >> 2]


def winner(costs):
    """Lowest index holding the minimum cost."""
    best = min(costs)
    return costs.index(best), best


def scan(inputs, weights, shift):
    """Run one lane bank along a scan.

    inputs[i] holds the 16 lane inputs of element i, and weights[i] joins
    element i to element i-1, so weights[0] is not used. Returns the hand-on
    values and the largest state seen.
    """
    results = []
    states = [0] * LANES
    peak = 0
    for i, x in enumerate(inputs):
        k = weights[i] if i else 0
        states = [lane_step(x[d], k, states[d]) for d in range(LANES)]
        peak = max(peak, max(states))
        results.append(tuple(hand_on(s, shift) for s in states))
    return results, peak


# ============================================================================
# Engine
# ============================================================================

class Engine:
    """Stream-level model that consumes input beats and emits output beats.

    Output beats of a frame are emitted when its last input beat arrives.
    Beats of an incomplete frame stay pending.
    """

    def __init__(self, config):
        self.config = config
        self.result = Result()
        self._frame = []

    def push(self, beat):
        if not self._frame and not beat.tuser:
            self.result.discarded += 1
            return
        self._frame.append(beat)
        if len(self._frame) == self.config.beats_per_frame:
            self._finish_frame(self._frame)
            self._frame = []

    def run(self, beats):
        for beat in beats:
            self.push(beat)
        self.result.pending = len(self._frame)
        return self.result

    def _finish_frame(self, beats):
        tlast_error = False
        tuser_error = False
        for index, beat in enumerate(beats):
            if bool(beat.tlast) != (index % COLUMNS == COLUMNS - 1):
                tlast_error = True
            if beat.tuser and index:
                tuser_error = True
        self.result.frames.append(FrameReport(tlast_error, tuser_error))

        rows = self._filter_frame(beats)
        for row_index, row in enumerate(rows):
            for column, costs in enumerate(row):
                best, best_cost = winner(costs)
                self.result.beats.append(OutputBeat(
                    costs       = costs,
                    winner      = best,
                    winner_cost = best_cost,
                    tlast       = column == COLUMNS - 1,
                    tuser       = row_index == 0 and column == 0,
                ))

    def _filter_frame(self, beats):
        config = self.config
        table_h = config.table_h
        table_v = config.table_v
        rows = [beats[i:i + COLUMNS] for i in range(0, len(beats), COLUMNS)]
        output = []

        for row_index, row in enumerate(rows):
            guides = [beat.guide for beat in row]
            costs = [tuple(beat.costs) for beat in row]

            # weights
            first_of_stripe = row_index % config.rows_per_stripe == 0
            if first_of_stripe:
                previous = guides
                column_states = [[0] * LANES for _ in range(COLUMNS)]
            else:
                previous = [beat.guide for beat in rows[row_index - 1]]
            k_h = [weight(table_h, edge(guides[c], guides[c - 1] if c else guides[c]))
                   for c in range(COLUMNS)]
            k_v = [weight(table_v, edge(guides[c], previous[c]))
                   for c in range(COLUMNS)]

            # horizontal banks
            if config.pass_number == 1:
                left, peak = scan(costs, k_h, LR_SHIFT)
                self._note_peak(peak)
                reversed_weights = [k_h[c + 1] if c < COLUMNS - 1 else 0
                                    for c in reversed(range(COLUMNS))]
                right, peak = scan(left[::-1], reversed_weights, RL_SHIFT)
                self._note_peak(peak)
                vertical_inputs = right[::-1]
            else:
                vertical_inputs = costs

            # vertical bank
            filtered = []
            for c in range(COLUMNS):
                states = [lane_step(vertical_inputs[c][d], k_v[c], column_states[c][d])
                          for d in range(LANES)]
                column_states[c] = states
                self._note_peak(max(states))
                filtered.append(tuple(hand_on(s, V_SHIFT) for s in states))

            # column order
            output.append(filtered[::-1] if config.pass_number == 1 else filtered)

        return output

    def _note_peak(self, state):
        if state > self.result.peak_state:
            self.result.peak_state = state


def run(config, beats):
    """Model one stream of beats under one configuration."""
    return Engine(config).run(beats)


# ============================================================================
# Bit layout
# ============================================================================

def pack_input(beat):
    """{tuser, tlast, tdata[167:0]} of one input beat."""
    word = 0
    for d, cost in enumerate(beat.costs):
        assert 0 <= cost <= COST_MASK
        word |= cost << (9 * d)
    for channel, value in enumerate(beat.guide):
        assert 0 <= value <= 255
        word |= value << (GUIDE_LSB + 8 * channel)
    word |= int(bool(beat.tlast)) << IN_DATA_BITS
    word |= int(bool(beat.tuser)) << (IN_DATA_BITS + 1)
    return word


def unpack_input(word):
    costs = tuple((word >> (9 * d)) & COST_MASK for d in range(LANES))
    guide = tuple((word >> (GUIDE_LSB + 8 * channel)) & 0xFF for channel in range(3))
    return InputBeat(costs, guide,
                     bool((word >> IN_DATA_BITS) & 1),
                     bool((word >> (IN_DATA_BITS + 1)) & 1))


def pack_output(beat):
    """{tuser, tlast, tdata[159:0]} of one output beat, bits [159:157] low."""
    word = 0
    for d, cost in enumerate(beat.costs):
        word |= cost << (9 * d)
    word |= beat.winner << WINNER_LSB
    word |= beat.winner_cost << (WINNER_LSB + 4)
    word |= int(bool(beat.tlast)) << OUT_DATA_BITS
    word |= int(bool(beat.tuser)) << (OUT_DATA_BITS + 1)
    return word


def unpack_output(word):
    costs = tuple((word >> (9 * d)) & COST_MASK for d in range(LANES))
    return OutputBeat(costs,
                      (word >> WINNER_LSB) & 0xF,
                      (word >> (WINNER_LSB + 4)) & COST_MASK,
                      bool((word >> OUT_DATA_BITS) & 1),
                      bool((word >> (OUT_DATA_BITS + 1)) & 1))
