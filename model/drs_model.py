"""Reference model of the boryeong-drs descriptor path, registers and release rules."""

import copy

MASK20 = (1 << 20) - 1
MASK32 = (1 << 32) - 1
WINDOW = 1 << 17
TABLE_MAX = 1 << 18
LAG_MAX = (1 << 24) - 1
SWEEP_CYCLES = 2300  # a whole flow-state sweep pass, with room for ring reads
DELAY_SEED = 0x2545F491
JITTER_SEED = 0x9E3779B9
BLOCK_ID = 0x0D5C0001

# register map
ID = 0x0000
STATUS = 0x0001
SEED_DELAY = 0x0002
SEED_JITTER = 0x0003
CNT_DESC = 0x0010
CNT_DESC_FLOW0 = 0x0011
CNT_AGE_CLAMP = 0x0012
CNT_ORDER_CLAMP = 0x0013
CNT_HEAD = 0x0014
CNT_HEAD_FLOW0 = 0x0015
CNT_RELEASE = 0x0016
CNT_TAG = 0x0017
CNT_PROFILE = 0x0020
PROFILE = 0x0040
CDF = 0x0400
FLOW_STATE = 0x0800

COUNTERS = (CNT_DESC, CNT_DESC_FLOW0, CNT_AGE_CLAMP, CNT_ORDER_CLAMP,
            CNT_HEAD, CNT_HEAD_FLOW0, CNT_RELEASE, CNT_TAG)

SERVED = 1
ERROR = 2


# time arithmetic
def wrap(value):
    return value & MASK20


def signed20(value):
    value &= MASK20
    return value - (1 << 20) if value & (1 << 19) else value


def is_earlier(a, b):
    return signed20(a - b) < 0


# random draws
def lfsr_step(state):
    bit = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
    return ((state << 1) | bit) & MASK32


def lfsr_back(state):
    # The bit shifted out is recovered from the feedback equation.
    low = state >> 1
    oldest = (state ^ (low >> 21) ^ (low >> 1) ^ low) & 1
    return low | (oldest << 31)


def lfsr_leap(state, steps=32):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def lfsr_unleap(state, steps=32):
    for _ in range(steps):
        state = lfsr_back(state)
    return state


def lookup_point(delay_state):
    product = (delay_state >> 15) * 127
    return product >> 17, (product >> 7) & 1023


def interpolate(low, high, fraction):
    return low + (((high - low) * fraction) >> 10)


def jitter_sample(jitter_state):
    value = jitter_state >> 20
    return -2047 if value == 0 else value - 2048


def jitter_step(n_prev, sample, rho, span):
    n_new = (rho * n_prev + (256 - rho) * sample + 128) >> 8
    return n_new, (n_new * span + 1024) >> 11


def profile_fields(word):
    return {"rho": word & 0xFF, "span": (word >> 8) & 0x7FF,
            "enable": (word >> 19) & 1, "reorder": (word >> 20) & 1}


def descriptor(handle, flow, profile, length, arrival):
    return ((handle & 0x1FFFF) | (flow & 0x3FF) << 17 | (profile & 7) << 27
            | (length & 0x3FFF) << 30 | wrap(arrival) << 44)


def descriptor_fields(word):
    return {"handle": word & 0x1FFFF, "flow": (word >> 17) & 0x3FF,
            "profile": (word >> 27) & 7, "length": (word >> 30) & 0x3FFF,
            "arrival": (word >> 44) & MASK20}


class Uncertain(Exception):
    """The result depends on when the flow-state sweep visited a flow."""


class DescriptorPath:
    """Ingress, delay and jitter units with the registers they read.

    A flow's last release time is kept as a range (low, high): the sweep may have
    raised it to any now - 2^17 seen since the last packet, until now has stood
    still long enough for a whole sweep pass (settle).

    profiles (4 to 8) is the design's PROFILES: the tables, words and counters of
    the others are unmapped."""

    def __init__(self, profiles=8, now=0):
        if not 4 <= profiles <= 8:
            raise ValueError(f"{profiles} profiles; the design takes 4 to 8")
        self.profiles = profiles
        self.table = [None] * (128 * profiles)
        self.core_reset(now)

    def __deepcopy__(self, memo):
        other = copy.copy(self)
        for name in ("table", "profile", "profile_count", "flow_n", "flow_last"):
            setattr(other, name, list(getattr(self, name)))
        other.count = dict(self.count)
        return other

    def core_reset(self, now):
        self.profile = [0] * self.profiles
        self.delay_state = DELAY_SEED
        self.jitter_state = JITTER_SEED
        self.count = {address: 0 for address in COUNTERS}
        self.profile_count = [0] * self.profiles
        self.flow_n = [0] * 1024
        start = wrap(now - WINDOW)
        self.flow_last = [(start, start)] * 1024
        self.now = wrap(now)

    # now and the sweep
    def advance(self, now, ramp=None):
        """Move now. With ramp (ticks per cycle), a move longer than a sweep pass
        also bounds what the sweep has left behind."""
        step = signed20(now - self.now)
        self.now = wrap(now)
        bound = wrap(now - WINDOW)
        visited = None
        if ramp and step > ramp * SWEEP_CYCLES:
            visited = wrap(now - ramp * SWEEP_CYCLES - WINDOW)
        for flow, (low, high) in enumerate(self.flow_last):
            if signed20(now - high) > WINDOW:
                high = bound
            if visited is not None and is_earlier(low, visited):
                low = visited
            self.flow_last[flow] = (low, high)

    def settle(self):
        bound = wrap(self.now - WINDOW)
        for flow, (low, high) in enumerate(self.flow_last):
            if signed20(self.now - low) > WINDOW:
                self.flow_last[flow] = (bound, bound)

    # registers
    def mapped_profile(self, index):
        return index < self.profiles

    def selected(self, field):
        """The profile that a descriptor's profile field selects, or None where that
        profile does not exist. With four profiles the field's top bit is ignored."""
        if self.profiles == 4:
            return field & 3
        return field if field < self.profiles else None

    def write(self, address, data):
        data &= MASK32
        if address == STATUS:
            return SERVED
        if address == SEED_DELAY:
            self.delay_state = data or DELAY_SEED
            return SERVED
        if address == SEED_JITTER:
            self.jitter_state = data or JITTER_SEED
            return SERVED
        if address in COUNTERS:
            self.count[address] = 0
            return SERVED
        if CNT_PROFILE <= address < CNT_PROFILE + 8 and self.mapped_profile(address - CNT_PROFILE):
            self.profile_count[address - CNT_PROFILE] = 0
            return SERVED
        if PROFILE <= address < PROFILE + 8 and self.mapped_profile(address - PROFILE):
            self.profile[address - PROFILE] = data & 0x1FFFFF
            return SERVED
        if CDF <= address < CDF + 1024 and self.mapped_profile((address - CDF) >> 7):
            self.table[address - CDF] = min(data & MASK20, TABLE_MAX)
            return SERVED
        return ERROR

    def read(self, address, status_bits=0):
        if address == ID:
            return SERVED, BLOCK_ID
        if address == STATUS:
            return SERVED, status_bits
        if address == SEED_DELAY:
            return SERVED, self.delay_state
        if address == SEED_JITTER:
            return SERVED, self.jitter_state
        if address in COUNTERS:
            return SERVED, self.count[address] & MASK32
        if CNT_PROFILE <= address < CNT_PROFILE + 8 and self.mapped_profile(address - CNT_PROFILE):
            return SERVED, self.profile_count[address - CNT_PROFILE] & MASK32
        if PROFILE <= address < PROFILE + 8 and self.mapped_profile(address - PROFILE):
            return SERVED, self.profile[address - PROFILE]
        if CDF <= address < CDF + 1024 and self.mapped_profile((address - CDF) >> 7):
            return SERVED, self.table[address - CDF]
        if FLOW_STATE <= address < FLOW_STATE + 1024:
            flow = address - FLOW_STATE
            low, high = self.flow_last[flow]
            if low != high:
                raise Uncertain(f"flow {flow} last release lies between {low} and {high}")
            return SERVED, (self.flow_n[flow] & 0xFFF) << 20 | low
        return ERROR, 0

    # descriptor path
    def draw(self, profile):
        """Advance both LFSRs by one descriptor and return the raw draws. profile is
        the one selected, None for one that does not exist."""
        self.delay_state = lfsr_leap(self.delay_state)
        self.jitter_state = lfsr_leap(self.jitter_state)
        point, fraction = lookup_point(self.delay_state)
        row = None if profile is None else profile << 7 | point
        return point, fraction, row, jitter_sample(self.jitter_state)

    def accept(self, word, now=None):
        """One descriptor through the path. Returns None for a dropped one, else a dict
        with the release time and the intermediate values."""
        if now is not None:
            self.advance(now)
        now = self.now
        fields = descriptor_fields(word)
        flow, arrival = fields["flow"], fields["arrival"]
        profile = self.selected(fields["profile"])
        self.count[CNT_DESC] += 1
        if flow == 0:
            self.count[CNT_DESC_FLOW0] += 1
            return None
        if profile is not None:
            self.profile_count[profile] += 1

        age = signed20(now - arrival)
        if age > WINDOW:
            arrival = wrap(now - WINDOW)
            self.count[CNT_AGE_CLAMP] += 1
        elif age < 0:
            arrival = now
            self.count[CNT_AGE_CLAMP] += 1

        # A profile that does not exist acts as a disabled word of zeros.
        point, fraction, row, sample = self.draw(profile)
        settings = profile_fields(0 if profile is None else self.profile[profile])
        low, high = (None, None) if row is None else (self.table[row], self.table[row + 1])
        if settings["enable"] and (low is None or high is None):
            raise ValueError(f"profile {profile} reads table row {row} that was never written")
        delay = interpolate(low, high, fraction) if settings["enable"] else 0
        n_new, jitter = jitter_step(self.flow_n[flow], sample, settings["rho"], settings["span"])
        if not settings["enable"]:
            jitter = 0

        release = wrap(arrival + delay + jitter)
        last_low, last_high = self.flow_last[flow]
        clamped = is_earlier(release, last_low)
        if clamped != is_earlier(release, last_high):
            raise Uncertain(f"flow {flow} release {release} against last {last_low}..{last_high}")
        if clamped:
            release = last_low
            self.count[CNT_ORDER_CLAMP] += 1
        self.flow_n[flow] = n_new
        self.flow_last[flow] = (release, release)
        self.count[CNT_TAG] += 1
        return {"release": release, "arrival": arrival, "delay": delay, "jitter": jitter,
                "point": point, "fraction": fraction, "n": n_new, "clamped": clamped,
                "tag": release << 64 | word}


class ReleaseModel:
    """The heap's release rules at cycle level, without its slot timing: wrap-aware
    order, flow 0 discarded, the head-age clamp, and the scheduler time with its lag."""

    def __init__(self, now=0):
        self.core_reset(now)
        self.overdue = 0

    def core_reset(self, now):
        self.heads = {}
        self.release_flow = None
        self.sched = wrap(now)
        self.lag = 0
        self.saturated = False
        self.now = wrap(now)
        self.released = []
        self.count_head = 0
        self.count_head_flow0 = 0
        self.overdue = 0

    def root(self):
        if not self.heads:
            return None
        base = self.sched
        return min(self.heads.items(), key=lambda item: (signed20(item[1] - base), item[0]))

    def insert(self, flow, time):
        self.count_head += 1
        if flow == 0:
            self.count_head_flow0 += 1
            return None
        if signed20(self.sched - time) > WINDOW:
            time = wrap(self.sched - WINDOW)
        self.heads[flow] = wrap(time)
        return time

    def root_due(self):
        root = self.root()
        return root is not None and signed20(self.sched - root[1]) >= 0

    def holding(self):
        return self.lag != 0 or self.saturated

    def cycle(self, now, release_ready):
        """One clock: release handshake, scheduler time, then a pop if due."""
        if release_ready and self.release_flow is not None:
            self.released.append(self.release_flow)
            self.release_flow = None

        delta = wrap(now - self.now)
        self.now = wrap(now)
        root = self.root()
        if root is None:
            self.sched, self.lag, self.saturated = self.now, 0, False
        else:
            total = self.lag + delta
            if total > LAG_MAX:
                total, self.saturated = LAG_MAX, True
            room = max(0, signed20(root[1] + WINDOW - self.sched))
            step = min(total, room)
            self.sched = wrap(self.sched + step)
            self.lag = total - step
        if self.holding():
            self.overdue = 1

        if self.release_flow is None and self.root_due():
            flow, _ = self.root()
            del self.heads[flow]
            self.release_flow = flow

    def status(self, init=0):
        return init | self.overdue << 1 | int(self.root_due()) << 2
