import collections

import numpy as np

from . import link

UI = 1e6 / 600.0                # ps at 600 Mb/s
STEP = 50.0                     # ps, the coarsest delay step allowed
GROUP_BITS = 16
SWEEP_GROUPS = 4
PHASE_GROUPS = 8
CHECK_GROUPS = 4
FRAME = 0
DATA_LANES = np.arange(1, 1 + link.LANES)

# Rule options. The written rule has all three, and each one off brings back a fault of the earlier text.
Rule = collections.namedtuple("Rule", "frame_rotation circular signed_shift")
WRITTEN = Rule(True, True, True)

Training = collections.namedtuple("Training", "frame_delay phase delays shifts trained groups")


def settings(circular=True):
    """Delays of one sweep. A circular sweep stops below one UI, a linear one at or above it."""
    count = int(UI // STEP) + (1 if circular else 2)
    return [STEP * i for i in range(count)]


def rotation_table(word):
    """Rotation r of every 16-bit value that is the word with its bit 0 seen at bit r, -1 otherwise."""
    table = np.full(1 << GROUP_BITS, -1, dtype=int)
    for r in range(GROUP_BITS):
        table[link.rotate16(word, r)] = r
    return table


IDLE_ROTATION = rotation_table(link.IDLE)
WORD_ROTATION = rotation_table(link.TRAINING)
WEIGHTS = 1 << np.arange(GROUP_BITS)


def values(bits):
    """16-bit values of consecutive windows along the last axis, bit 0 first."""
    return (bits.reshape(bits.shape[:-1] + (-1, GROUP_BITS)) * WEIGHTS).sum(axis=-1)


# WIRE
def wire_bits(groups):
    """Bits on the wire, row 0 the frame lane and rows 1 to 10 the data lanes."""
    rows = np.zeros((1 + link.LANES, GROUP_BITS * len(groups)), dtype=np.uint8)
    for g, group in enumerate(groups):
        for b, (data, frame) in enumerate(group):
            for k in range(4):
                bit = GROUP_BITS * g + 4 * b + k
                rows[FRAME, bit] = (frame >> k) & 1
                for lane in range(link.LANES):
                    rows[1 + lane, bit] = (data >> (4 * lane + k)) & 1
    return rows


def transition_parities(bits):
    """Parities of the wire bits that can start with a transition, per lane."""
    change = bits[:, 1:] != bits[:, :-1]
    return [set(int(n) for n in (np.flatnonzero(row) + 1) % 2) for row in change]


class Lanes:
    """Lanes as the precoder's samplers see them.

    Sample k is taken at k UI + UI/2, moved by the duty cycle offset on alternate samples and by
    uniform jitter. A sample closer than `aperture` to a bit boundary takes either neighbouring
    bit at random.
    """

    def __init__(self, bits, arrival, rng, aperture=0.0, jitter=50.0, duty=25.0):
        self.bits = bits
        self.arrival = np.asarray(arrival, dtype=float)
        self.rng = rng
        self.aperture = aperture
        self.jitter = jitter
        self.duty = duty

    def sample(self, lanes, delays, first, count):
        """`count` samples from sample `first` for each row of lane, delay and first."""
        lanes, delays, first = np.broadcast_arrays(np.asarray(lanes), np.asarray(delays, dtype=float),
                                                   np.asarray(first))
        shape = lanes.shape
        index = first.reshape(-1, 1) + np.arange(count)
        when = index * UI + UI / 2 + np.where(index % 2, -self.duty, self.duty)
        when += self.rng.uniform(-self.jitter, self.jitter, index.shape)
        position = when - self.arrival[lanes].reshape(-1, 1) - delays.reshape(-1, 1)
        bit = np.floor(position / UI).astype(int)
        fraction = position - bit * UI
        coin = self.rng.random(index.shape) < 0.5
        bit += ((UI - fraction < self.aperture) & coin).astype(int) - ((fraction < self.aperture) & coin)
        inside = (bit >= 0) & (bit < self.bits.shape[1])
        rows = np.broadcast_to(lanes.reshape(-1, 1), bit.shape)
        taken = np.where(inside, self.bits[rows, np.clip(bit, 0, self.bits.shape[1] - 1)], 0)
        return taken.reshape(shape + (count,))

    def distance(self, lane, delay, parities):
        """Least distance in ps from the sampling point of either clock edge to a transition the lane can carry.

        Jitter is left out, because the budget counts it as a term of its own.
        """
        least = UI
        for k in (1000, 1001):
            position = k * UI + UI / 2 + (-self.duty if k % 2 else self.duty) - self.arrival[lane] - delay
            bit = int(np.floor(position / UI))
            fraction = position - bit * UI
            if bit % 2 in parities:
                least = min(least, fraction)
            if (bit + 1) % 2 in parities:
                least = min(least, UI - fraction)
        return least


# RULE
def runs(keys):
    """(first, last, key) of each run of passing settings that share one key."""
    found = []
    start = None
    for i, key in enumerate(list(keys) + [None]):
        if start is not None and key != keys[start]:
            found.append((start, i - 1, keys[start]))
            start = None
        if key is not None and start is None:
            start = i
    return found


def centre(keys, delays, circular):
    """Delay and key at the centre of the widest run, or (None, None) when no setting passed.

    In a circular sweep a run that ends on the last setting continues the run that starts at
    setting 0 when its key is one higher, because a delay one UI longer shows the same eye one
    bit later.
    """
    found = runs(keys)
    if not found:
        return None, None
    candidates = [(delays[last] - delays[first], delays[first], delays[last], key) for first, last, key in found]
    low, high = found[0], found[-1]
    if circular and len(found) > 1 and low[0] == 0 and high[1] == len(keys) - 1 and \
            high[2] == (low[2] + 1) % GROUP_BITS:
        candidates.append((delays[low[1]] + UI - delays[high[0]], delays[high[0]], delays[low[1]] + UI, high[2]))
    _, start, end, key = max(candidates, key=lambda candidate: candidate[0])
    middle = (start + end) / 2
    if not circular:
        return min(delays, key=lambda delay: abs(delay - middle)), key

    # Delay 0 stands for a delay of one UI with the key one lower.
    nearest = min(list(delays) + [UI], key=lambda delay: abs(delay - middle % UI))
    wrapped = middle >= UI or nearest == UI
    return nearest % UI, (key - wrapped) % GROUP_BITS


def signed(offset, rule):
    """Bits by which a lane is taken later than the frame lane, from its offset modulo 16."""
    if rule.signed_shift:
        return offset - GROUP_BITS if offset >= GROUP_BITS // 2 else offset
    return offset - GROUP_BITS if offset else 0             # delay by 16 - r only


def train(lanes, rule=WRITTEN, start=0, limit=None):
    """Trains the frame lane and the 10 data lanes on the IDLE groups from sample `start`."""
    delays = settings(rule.circular)
    all_lanes = np.arange(1 + link.LANES)

    # Skip the first group, because a lane that is late by whole bits has not started yet.
    k = start + GROUP_BITS

    # SWEEP OF ALL LANES
    # A key is the position, modulo 16 on the sample count, at which IDLE or the word starts.
    span = SWEEP_GROUPS * GROUP_BITS
    firsts = k + span * np.arange(len(delays))
    bits = lanes.sample(all_lanes[:, None], np.asarray(delays)[None, :], firsts[None, :], span)
    windows = values(bits)
    rotation = np.where(all_lanes[:, None] == FRAME, IDLE_ROTATION[windows[..., 0]], WORD_ROTATION[windows[..., 0]])
    passed = np.all(windows == windows[..., :1], axis=-1) & (rotation >= 0)
    keys = [[(k + int(r)) % GROUP_BITS if ok else None for r, ok in zip(row, row_passed)]
            for row, row_passed in zip(rotation, passed)]
    if not rule.frame_rotation:
        keys[FRAME] = [0 if key is not None else None for key in keys[FRAME]]
    k += span * len(delays)
    chosen = [centre(lane_keys, delays, rule.circular) for lane_keys in keys]
    frame_delay = chosen[FRAME][0]
    if frame_delay is None:
        return None

    # GROUP PHASE
    phase = None
    previous, count = None, 0
    while phase is None:
        if limit is not None and k + GROUP_BITS > limit:
            return None
        found = int(IDLE_ROTATION[values(lanes.sample(FRAME, frame_delay, k, GROUP_BITS))[0]])
        count = count + 1 if found >= 0 and found == previous else 1
        previous = found
        if found >= 0 and count == PHASE_GROUPS:
            phase = (k + found) % GROUP_BITS
        k += GROUP_BITS

    # LANE OFFSETS
    trained = np.array([delay is not None for delay, _ in chosen[1:]])
    lane_delays = np.array([delay if delay is not None else 0.0 for delay, _ in chosen[1:]])
    shifts = np.array([signed((key - phase) % GROUP_BITS, rule) if key is not None else 0 for _, key in chosen[1:]])

    # WORD CHECK
    k += (phase - k) % GROUP_BITS
    firsts = k + GROUP_BITS * np.arange(CHECK_GROUPS)
    data = values(lanes.sample(DATA_LANES[:, None], lane_delays[:, None], firsts[None, :] + shifts[:, None],
                               GROUP_BITS))
    frame = values(lanes.sample(FRAME, frame_delay, k, CHECK_GROUPS * GROUP_BITS))
    trained &= np.all(data[..., 0] == link.TRAINING, axis=1) & np.all(frame == link.IDLE)
    k += CHECK_GROUPS * GROUP_BITS
    return Training(frame_delay, phase, lane_delays, shifts, trained, -(-k // GROUP_BITS))


def receive(lanes, training, first, groups):
    """Frame symbols and data lane values of whole groups from the first group boundary at or after `first`."""
    k = first + (training.phase - first) % GROUP_BITS
    count = groups * GROUP_BITS
    symbols = values(lanes.sample(FRAME, training.frame_delay, k, count))
    data = values(lanes.sample(DATA_LANES, training.delays, k + training.shifts, count))
    return k, symbols, data
