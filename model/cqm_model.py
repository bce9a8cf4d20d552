"""Reference model of the Draba-CQM shaper as seen at its pins and registers."""

from dataclasses import dataclass, field, replace

# sizes
SLOTS = 128
LAG_MAX = 16
LAP_BITS = 8
SLOT_TIME_BITS = 16
ELAPSED_CAP = 32768
CREDIT_BITS = 24
CREDIT_MIN = -(1 << (CREDIT_BITS - 1))
INVERSE_SHIFT = 20
CREDIT_COUNT_MAX = 15
SLOT_PERIOD_RESET = 64
SLOT_PERIOD_MIN = 8

# latencies in clk edges
LINK_EMPTY_BUCKET = 12
LINK_BUSY_BUCKET = 13
TICK_TO_RELEASE = 7
LINK_TO_RELEASE = 5
EVENT_TO_RELEASE = 17
DUPLICATE_WINDOW = 8
RESET_TO_FIRST_TICK = 1
BUCKET_CHOICE = 9
CHOICE_SLOT_EDGE = 6
CREDIT_TO_RELEASE = 10

# event fields
TYPE_LINK = 0
TYPE_CHARGE = 1
COLOR_GREEN = 0
COLOR_YELLOW = 1
COLOR_COMMITTED = 2
COLOR_UNSHAPED = 3
GRADE_COMMITTED = 0
GRADE_EXCESS = 1
GRADE_CLAMPED = 2
GRADE_UNSHAPED = 3

INFINITE = None


def lap_length(slots=SLOTS):
    return slots - 1 - LAG_MAX


def horizon(slots=SLOTS):
    return ((1 << LAP_BITS) - 1) * lap_length(slots)


def event_word(kind, color, length, queue):
    return (kind << 26) | (color << 24) | (length << 8) | queue


def split_event_word(word):
    return (word >> 26) & 3, (word >> 24) & 3, (word >> 8) & 0xFFFF, word & 0xFF


@dataclass(frozen=True)
class Profile:
    cir: int = 0
    eir: int = 0
    cbs: int = 0
    inv_cir: int = 0
    inv_eir: int = 0
    ebs: int = 0
    spare: int = 0

    @property
    def low(self):
        return self.cir | (self.eir << 20) | (self.cbs << 40) | (self.spare << 62)

    @property
    def high(self):
        return self.inv_cir | (self.inv_eir << 21) | (self.ebs << 42)

    @classmethod
    def from_words(cls, low, high):
        return cls(cir=low & 0xFFFFF, eir=(low >> 20) & 0xFFFFF,
                   cbs=(low >> 40) & 0x3FFFFF, spare=(low >> 62) & 3,
                   inv_cir=high & 0x1FFFFF, inv_eir=(high >> 21) & 0x1FFFFF,
                   ebs=(high >> 42) & 0x3FFFFF)

    @classmethod
    def from_rates(cls, cir, eir, cbs, ebs):
        return cls(cir=cir, eir=eir, cbs=cbs, ebs=ebs,
                   inv_cir=inverse(cir), inv_eir=inverse(eir))


def inverse(rate):
    if rate == 0:
        return 0
    return -(-(1 << INVERSE_SHIFT) // rate)


def map_word_index(port, queue):
    return 64 * port + queue // 4


def map_word_insert(word, queue, profile_index):
    shift = 8 * (queue % 4)
    return (word & ~(0xFF << shift)) | (profile_index << shift)


@dataclass(frozen=True)
class QueueState:
    committed: int = 0
    excess: int = 0
    last: int = 0
    aged: bool = True
    linked: bool = False


@dataclass(frozen=True)
class Outcome:
    kind: int
    bucket: str
    departure: int
    grade: int
    clamped: bool
    dropped: bool
    links: bool
    state: QueueState


def elapsed(state, now):
    if state.aged:
        return ELAPSED_CAP
    return min(ELAPSED_CAP, (now - state.last) % (1 << SLOT_TIME_BITS))


def wait_slots(credit, rate, inv, need):
    if credit >= need:
        return 0
    if rate == 0:
        return INFINITE
    return -(-((need - credit) * inv) >> INVERSE_SHIFT)


def smaller(first, second):
    """First wait not above the second; two infinite waits tie."""
    if second is INFINITE:
        return True
    return first is not INFINITE and first <= second


def evaluate(state, profile, kind, color, length, now, slots=SLOTS):
    """One accepted event, as the event arithmetic defines it."""
    limit = horizon(slots)

    # reserved types and duplicates
    if kind not in (TYPE_LINK, TYPE_CHARGE):
        return Outcome(kind, "none", 0, 0, False, True, False, state)
    if kind == TYPE_LINK and state.linked:
        return Outcome(kind, "none", 0, 0, False, True, False, state)

    links = kind == TYPE_LINK
    if color == COLOR_UNSHAPED:
        next_state = replace(state, linked=state.linked or links)
        return Outcome(kind, "none", 0, GRADE_UNSHAPED, False, False, links, next_state)

    # refill
    slots_elapsed = elapsed(state, now)
    committed = min(profile.cbs, state.committed + profile.cir * slots_elapsed)
    excess = min(profile.ebs, state.excess + profile.eir * slots_elapsed)
    need = 16 * length

    # bucket choice
    wait_committed = wait_slots(committed, profile.cir, profile.inv_cir, need)
    wait_excess = wait_slots(excess, profile.eir, profile.inv_eir, need)
    if color == COLOR_YELLOW:
        bucket = "excess"
    elif color == COLOR_COMMITTED:
        bucket = "committed"
    elif committed >= need:
        bucket = "committed"
    elif excess >= need:
        bucket = "excess"
    elif smaller(wait_committed, wait_excess):
        bucket = "committed"
    else:
        bucket = "excess"

    # departure
    departure = wait_committed if bucket == "committed" else wait_excess
    grade = GRADE_COMMITTED if bucket == "committed" else GRADE_EXCESS
    clamped = False
    if links and (departure is INFINITE or departure > limit):
        departure = limit
        grade = GRADE_CLAMPED
        clamped = True
    if not links:
        departure = 0

    # charge
    if bucket == "committed":
        committed = max(CREDIT_MIN, committed - need)
    else:
        excess = max(CREDIT_MIN, excess - need)
    next_state = QueueState(committed=committed, excess=excess,
                            last=now % (1 << SLOT_TIME_BITS), aged=False,
                            linked=state.linked or links)
    return Outcome(kind, bucket, departure, grade, clamped, False, links, next_state)


def park(departure, slots=SLOTS):
    """Offset and lap count of the first link of a departure."""
    lap = lap_length(slots)
    return departure % lap, departure // lap


def pass_slots(now, departure, slots=SLOTS):
    """Every slot in which the queue comes due, the last one being its release."""
    offset, laps = park(departure, slots)
    first = now + offset
    return [first + pass_index * lap_length(slots) for pass_index in range(laps + 1)]


def release_slot(now, departure):
    return now + departure


def due_slot(slot, wheel_slot):
    """Slot in which a link is due, given the wheel's slot when its bucket is chosen."""
    return wheel_slot if slot <= wheel_slot else slot


def credit_count(count, credit, release):
    """Credit count after one cycle; a credit and a release together leave it unchanged."""
    return min(CREDIT_COUNT_MAX, count + int(credit) - int(release))


def period_start_choices(ticks_spanned):
    """Slots whose period may be the first to take a SLOT_PERIOD write that spans these ticks."""
    if not ticks_spanned:
        return []
    return [slot + 1 for slot in ticks_spanned] + [ticks_spanned[-1] + 2]


class Tables:
    """Map and profile tables, which no reset clears."""

    def __init__(self):
        self.words = {}

    def write(self, table, index, value):
        self.words[(table, index)] = value

    def read(self, table, index):
        return self.words.get((table, index))

    def write_cut_by_reset(self, table, index, value):
        """A write whose access a reset cut: the entry keeps the old word or takes the new one, whole."""
        return {self.read(table, index), value}


class TimeBase:
    """Tick edges after a reset whose first synchronizer stage saw rst_n high at edge r."""

    def __init__(self, release_edge, period=SLOT_PERIOD_RESET):
        self.release_edge = release_edge
        self.ticks = [release_edge + RESET_TO_FIRST_TICK]
        self.periods = [period]
        self.pending = {}

    def write_period(self, after_slot, value):
        self.pending[after_slot] = max(SLOT_PERIOD_MIN, value & 0xFFFF)

    def tick(self, slot):
        while len(self.ticks) <= slot:
            last = len(self.ticks) - 1
            period = self.pending.get(last, self.periods[-1])
            self.periods.append(period)
            self.ticks.append(self.ticks[-1] + period)
        return self.ticks[slot]

    def ticks_between(self, first_edge, last_edge):
        """Slots whose ticks fall after first_edge and at or before last_edge."""
        slot = self.slot_after(first_edge) + 1
        spanned = []
        while self.tick(slot) <= last_edge:
            spanned.append(slot)
            slot += 1
        return spanned

    def slot_after(self, edge):
        slot = 0
        while self.tick(slot + 1) <= edge:
            slot += 1
        return slot

    def now(self, accept_edge):
        return self.slot_after(accept_edge + 2)

    def choice_slot(self, accept_edge):
        """The wheel's slot at the bucket choice of an event, while the wheel keeps up."""
        return self.slot_after(accept_edge + CHOICE_SLOT_EDGE)


@dataclass
class Entry:
    queue: int
    due: int
    laps: int
    grade: int
    order: int
    release_slot: int


@dataclass
class PortWheel:
    """Slot-level wheel of one port: buckets, laps, drain, lag and credits."""

    slots: int = SLOTS
    current: int = 0
    drain: int = 0
    owed: int = 0
    credits: int = 0
    order: int = 0
    buckets: dict = field(default_factory=dict)
    released: list = field(default_factory=list)

    def link(self, queue, now, departure, grade):
        """A link whose bucket is chosen while the wheel stands at self.current."""
        offset, laps = park(departure, self.slots)
        first = now + offset
        if laps == 0:
            first = due_slot(first, self.current)
        self._append(Entry(queue, first, laps, grade, self.order, max(now + departure, first)))

    def _append(self, entry):
        self.order += 1
        entry.order = self.order
        self.buckets.setdefault(entry.due, []).append(entry)

    def tick(self):
        if self.current - self.drain >= LAG_MAX:
            self.owed += 1
        else:
            self.current += 1

    def grant(self, count):
        for _ in range(count):
            self.credits = credit_count(self.credits, True, False)

    def step(self):
        """One drain step: a relink or a release from the oldest due bucket."""
        while self.drain <= self.current:
            bucket = self.buckets.get(self.drain, [])
            if bucket:
                entry = bucket[0]
                if entry.laps > 0:
                    bucket.pop(0)
                    entry.laps -= 1
                    entry.due += lap_length(self.slots)
                    self._append(entry)
                    continue
                if self.credits == 0:
                    return None
                bucket.pop(0)
                self.credits = credit_count(self.credits, False, True)
                self.released.append((entry.queue, self.drain, entry.grade))
                return entry
            self.buckets.pop(self.drain, None)
            if self.drain == self.current:
                break
            self.drain += 1
        if self.owed and self.current - self.drain < LAG_MAX:
            self.owed -= 1
            self.current += 1
        return None

    def run_slot(self, steps=4):
        self.tick()
        for _ in range(steps):
            self.step()
