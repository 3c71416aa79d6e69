# ============================================================================
# ilb_model.py: reference model of the balancer's port behaviour
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

LANES = 16
PIPES = 4
SLOTS = 4
SETS = 512
WAYS = 2
TIME_BITS = 14
TIME_MODULUS = 1 << TIME_BITS
GAP_LIMIT = 1 << 13
SWEEP_TICKS = 8
REPORTING_DELAY = 2
READY_LEAD = 8
DECISION_DELAY = 4
OCCUPANCY_TO_DECISION = 5

# ----------------------------------------------------------------------------
# Flow hash
# ----------------------------------------------------------------------------

CRC_POLYNOMIAL = 0xEDB88320


def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ CRC_POLYNOMIAL
            else:
                value >>= 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def key_bytes(key):
    """Bytes of a 128-bit key, byte 0 being key[7:0]."""
    return bytes((key >> (8 * index)) & 0xFF for index in range(16))


def crc32_key(key):
    return crc32_bytes(key_bytes(key))


@dataclass(frozen=True)
class Fields:
    crc: int
    set: int
    bank: int
    word: int
    tag: int

    @property
    def flow(self):
        return self.crc & 0xFFFFFF


def split(crc):
    return Fields(crc=crc,
                  set=crc & 0x1FF,
                  bank=crc & 0x3,
                  word=(crc >> 2) & 0x7F,
                  tag=(crc >> 9) & 0x7FFF)


def key_fields(key):
    return split(crc32_key(key))


# ----------------------------------------------------------------------------
# Ticks
# ----------------------------------------------------------------------------

def tick_count(cycles_since_reset, tick_shift, phase=0):
    """Tick count of a partition, 14 bits, for a constant tick length."""
    return ((cycles_since_reset + phase) >> tick_shift) % TIME_MODULUS


def age(now, time):
    return (now - time) % TIME_MODULUS


# ----------------------------------------------------------------------------
# Flowlet table of one lane
# ----------------------------------------------------------------------------

@dataclass
class Entry:
    valid: bool = False
    pipe: int = 0
    tag: int = 0
    time: int = 0

    def word(self):
        return ((int(self.valid) << 31) | ((self.pipe & 3) << 29)
                | ((self.tag & 0x7FFF) << 14) | (self.time & 0x3FFF))


@dataclass
class Decision:
    new_flowlet: bool
    way: int
    pipe: int
    evicted: bool
    evicted_tag: int = None


@dataclass
class LaneTable:
    sets: list = field(default_factory=lambda: [[Entry(), Entry()]
                                                for _ in range(SETS)])
    sweep_set: int = 0
    evictions: int = 0
    new_flowlets: int = 0
    lookups: int = 0

    def clear(self):
        for ways in self.sets:
            ways[0] = Entry()
            ways[1] = Entry()
        self.sweep_set = 0

    def lookup(self, fields, now, gap, grant):
        """Decide one lookup with tick count now, GAP and standing grant."""
        ways = self.sets[fields.set]
        self.lookups += 1

        # hit
        for way in range(WAYS):
            entry = ways[way]
            if entry.valid and entry.tag == fields.tag and age(now, entry.time) <= gap:
                entry.time = now
                return Decision(False, way, entry.pipe, False)

        # replacement choice
        ages = [age(now, entry.time) for entry in ways]
        choice = None
        for way in range(WAYS):
            if choice is None and ways[way].valid and ways[way].tag == fields.tag:
                choice = way
        for way in range(WAYS):
            if choice is None and not ways[way].valid:
                choice = way
        for way in range(WAYS):
            if choice is None and ages[way] > gap:
                choice = way
        evicted = choice is None
        if evicted:
            choice = 1 if ages[1] > ages[0] else 0
        evicted_tag = ways[choice].tag if evicted else None

        ways[choice] = Entry(True, grant, fields.tag, now)
        self.new_flowlets += 1
        if evicted:
            self.evictions += 1
        return Decision(True, choice, grant, evicted, evicted_tag)

    def sweep(self, now):
        """Visit the next set and clear ways aged 2^13 ticks or more."""
        for entry in self.sets[self.sweep_set]:
            if entry.valid and age(now, entry.time) >= GAP_LIMIT:
                entry.valid = False
        self.sweep_set = (self.sweep_set + 1) % SETS


# ----------------------------------------------------------------------------
# Selector rule
# ----------------------------------------------------------------------------

ELIGIBLE_MARGIN = 3


def eligible_pipes(loads):
    """Pipes whose load is at most the least load plus 3."""
    least = min(loads)
    return [pipe for pipe in range(PIPES) if loads[pipe] <= least + ELIGIBLE_MARGIN]


def offers(loads, charged, first_lane):
    """Offers of one cycle from the loads and each lane's charge.

    Lanes are taken in lane order from first_lane, the charged ones first,
    and are offered the eligible pipes in turn in increasing pipe number.
    The loads do not change within the cycle.
    """
    eligible = eligible_pipes(loads)
    lanes = len(charged)
    order = [(first_lane + step) % lanes for step in range(lanes)]
    sequence = ([lane for lane in order if charged[lane]]
                + [lane for lane in order if not charged[lane]])
    result = [None] * lanes
    for position, lane in enumerate(sequence):
        result[lane] = eligible[position % len(eligible)]
    return result


def least_loaded(loads):
    return min(range(PIPES), key=lambda pipe: (loads[pipe], pipe))


SETTLE_DELAY = 4


@dataclass
class Selector:
    """Pending grants and offers of the selector, one call a cycle.

    A charged offer is pending from its cycle on. An offer is settled by the
    report that comes SETTLE_DELAY cycles later: an unused charged offer is
    refunded, a used uncharged one is charged. A grant leaves the pending
    count when the occupancy includes its descriptor (retired).
    """
    lanes: int = LANES
    start: int = 0
    pending: list = field(default_factory=lambda: [0] * PIPES)
    made: list = field(default_factory=list)

    def loads(self, occupancy):
        return [occupancy[pipe] + self.pending[pipe] for pipe in range(PIPES)]

    def cycle(self, occupancy, charged, used=None, retired=(0, 0, 0, 0)):
        """Offers of this cycle, then the charges, settlements and retirements.

        used holds, for each lane, whether its report for the offer made
        SETTLE_DELAY cycles earlier took the grant.
        """
        result = offers(self.loads(occupancy), charged, self.start)
        self.made.append((result, list(charged)))
        if len(self.made) > SETTLE_DELAY:
            old_offers, old_charged = self.made.pop(0)
            for lane in range(self.lanes):
                taken = bool(used[lane]) if used is not None else False
                if old_charged[lane] and not taken:
                    self.pending[old_offers[lane]] -= 1
                elif taken and not old_charged[lane]:
                    self.pending[old_offers[lane]] += 1
        for lane in range(self.lanes):
            if charged[lane]:
                self.pending[result[lane]] += 1
        for pipe in range(PIPES):
            self.pending[pipe] -= retired[pipe]
        self.start = (self.start + 1) % self.lanes
        return result


# ----------------------------------------------------------------------------
# Pipe occupancy as the bench reports it
# ----------------------------------------------------------------------------

@dataclass
class PipeOccupancy:
    """A pipe that drains a fixed number a cycle and reports late."""
    drain: int = 4
    delay: int = REPORTING_DELAY
    count: int = 0
    history: list = field(default_factory=list)

    def step(self, placed, offset=0):
        """Advance one cycle; returns the occupancy reported in it."""
        self.history.append(placed)
        arrived = self.history[-1 - self.delay] if len(self.history) > self.delay else 0
        self.count = max(0, self.count + arrived - self.drain)
        return max(0, min(4095, self.count + offset))


# ----------------------------------------------------------------------------
# Word rules
# ----------------------------------------------------------------------------

LEGAL_VALID = (0b0000, 0b0001, 0b0011, 0b0111, 0b1111)


def valid_bits_legal(bits):
    return bits in LEGAL_VALID


def ready_allows(ready_history, pipe, cycle):
    """A word on pipe in cycle needs pipe_ready high in cycle - 8."""
    earlier = cycle - READY_LEAD
    return earlier >= 0 and bool(ready_history[earlier] >> pipe & 1)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

WINDOW_START = 512
WINDOW_LENGTH = 4096


def descriptors_per_cycle(valid_slots_by_cycle, first_transfer):
    """Valid slots over 4,096 cycles from 512 after the first transfer."""
    start = first_transfer + WINDOW_START
    total = sum(valid_slots_by_cycle.get(cycle, 0)
                for cycle in range(start, start + WINDOW_LENGTH))
    return total / WINDOW_LENGTH


def lane_to_pipe_cycles(transfers, appearances):
    """Largest first appearance minus transfer cycle over the descriptors."""
    return max(appearances[identity] - transfers[identity] for identity in transfers)


def occupancy_to_choice_cycles(steps, decisions):
    """Largest decision cycle minus step cycle, per section 8.

    steps holds (step cycle, new lowest pipe); decisions holds
    (decision cycle, pipe) of every new flowlet in decision order.
    """
    worst = 0
    for step_cycle, pipe in steps:
        first = min((cycle for cycle, chosen in decisions
                     if cycle > step_cycle and chosen == pipe), default=None)
        if first is None:
            raise ValueError("no decision reached the new lowest pipe")
        worst = max(worst, first - step_cycle)
    return worst
