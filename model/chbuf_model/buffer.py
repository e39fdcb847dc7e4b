import dataclasses
import itertools

import numpy as np

from . import fixed, link, tables

NUM_ALS = 256
NUM_ANTENNAS = 32
NUM_GROUPS = 32
LAYERS = 8
NUMBER_MASK = 0xFFFF
CAL_ONE = 1 << 16
MAX_WORLDS = 16
REPORT_SETS = 3
MAX_REPORT_WORLDS = 16

# Register reset values that the interface document gives as plain numbers.
DOPPLER_CLASS_RESET = 0x5555
INGEST_WINDOW_RESET = 600
INGEST_WINDOW_MIN = 504
INGEST_WINDOW_MAX = 650

SPREAD_BINS = 4

CONFIG_FIELDS = (("doppler_class", "ingest_window", "t_snr", "t_ds0", "t_ds1", "t_ds2",
                  "rho0", "rho1", "rho2", "rho3", "g0", "g1", "g2", "g3")
                 + tuple("g%d_%d" % (d, k) for d in range(3) for k in range(1, SPREAD_BINS)))


class ModelError(Exception):
    pass


class Ambiguous(ModelError):
    """The outcome depends on timing that the event list does not fix."""


def newer(a, b):
    return 1 <= ((a - b) & NUMBER_MASK) <= 0x7FFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# EVENTS
@dataclasses.dataclass(frozen=True)
class Block:
    """A good block at the head of the block FIFO. An uncertain block may
    also have been dropped before the core took it."""
    number: int
    al: int
    first: bool
    pilots: tuple
    uncertain: bool = False


@dataclasses.dataclass(frozen=True)
class WindowExpired:
    pass


@dataclasses.dataclass(frozen=True)
class LinkDownStale:
    al: int


@dataclasses.dataclass(frozen=True)
class FramePulse:
    pass


@dataclasses.dataclass(frozen=True)
class ConfigWrite:
    name: str
    value: int


@dataclasses.dataclass(frozen=True)
class WindowOverride:
    """The testbench forces the core copy of the ingest window, also to a
    value that the register refuses. It holds until the case ends, and
    register writes of the window no longer reach the core copy."""
    value: int


@dataclasses.dataclass(frozen=True)
class CalWrite:
    """Host write to the pending set. busy says whether the soundings that
    are fully resolved are still in readout, where the event list alone
    leaves it open."""
    q_not_i: bool
    antenna: int
    group: int
    value: int
    busy: bool = None


@dataclasses.dataclass(frozen=True)
class CalCommit:
    pass


@dataclasses.dataclass(frozen=True)
class Reset:
    """Domain reset. lost is the range [first, last) of output indices whose
    blocks may be lost, by default every undrained one. For a core reset the
    blocks from last on are certainly lost and leave the output list, and
    last = None keeps them as blocks that may be lost. dropped is the index of
    a report that a transmit reset certainly loses, because it was due, being
    written, committed or being sent when the flush came."""
    domain: str
    lost: tuple = None
    dropped: int = None


@dataclasses.dataclass(frozen=True)
class Drained:
    """Every output block produced so far has left the output link."""


@dataclasses.dataclass
class OutputBlock:
    """A block on the output link, an AL's output block or a sounding's
    report (al None). alternatives holds the other contents it can have
    where the events leave the timing open, unlisted marks a report with more
    contents than are worth listing, and optional a block that a reset may
    have lost."""
    number: int
    al: int
    words: list
    stale: bool
    noest: bool
    set_index: int
    calset: int
    alternatives: list = dataclasses.field(default_factory=list)
    optional: bool = False
    report: bool = False
    unlisted: bool = False

    @property
    def any(self):
        return bool(self.alternatives)


# CONFIGURATION
def reset_config():
    rho, g = tables.time_gain_codes()
    t_snr, t_ds0, t_ds1, t_ds2 = tables.thresholds()
    config = {"doppler_class": DOPPLER_CLASS_RESET, "ingest_window": INGEST_WINDOW_RESET,
              "t_snr": t_snr, "t_ds0": t_ds0, "t_ds1": t_ds1, "t_ds2": t_ds2}
    for d in range(4):
        config["rho%d" % d] = rho[d]
        config["g%d" % d] = g[d][0]
        for k in range(1, SPREAD_BINS):
            config["g%d_%d" % (d, k)] = g[d][k]
    return config


def stored_value(name, value):
    """Register value as the core copy holds it."""
    if name == "doppler_class" or name == "ingest_window":
        return value & 0xFFFF
    if name.startswith("t_"):
        return signed(value, 11)
    return value & 0x1FFFF


@dataclasses.dataclass
class Sounding:
    number: int
    config: dict
    calset: int
    in_al: int = 0
    last_output: int = -1
    opened_by: int = None
    report_set: int = 0
    contributions: dict = dataclasses.field(default_factory=dict)

    def gains(self, al, set_index):
        """Gains of the AL's Doppler class in the spread bin of its last set.
        Class 3 has one gain for every bin."""
        d = (self.config["doppler_class"] >> (2 * (al % LAYERS))) & 3
        k = set_index & 3
        if d == 3 or k == 0:
            return self.config["rho%d" % d], self.config["g%d" % d]
        return self.config["rho%d" % d], self.config["g%d_%d" % (d, k)]

    def thresholds(self):
        return tuple(self.config[k] for k in ("t_snr", "t_ds0", "t_ds1", "t_ds2"))


# PER-AL RECORD
@dataclasses.dataclass
class Record:
    valid: bool = False
    set_index: int = 0
    h_i: np.ndarray = None
    h_q: np.ndarray = None
    stats: tuple = None

    def same(self, other):
        if self.valid != other.valid:
            return False
        if not self.valid:
            return True
        return (self.set_index == other.set_index and np.array_equal(self.h_i, other.h_i)
                and np.array_equal(self.h_q, other.h_q))


class ChannelBuffer:
    def __init__(self, coeffs=None):
        self.coeffs = coeffs if coeffs is not None else tables.interp_coeffs()
        self.config = reset_config()
        self.worlds = [[Record()] for _ in range(NUM_ALS)]
        shape = (2, NUM_ANTENNAS, NUM_GROUPS)
        self.cal_i = np.full(shape, CAL_ONE, dtype=np.int64)
        self.cal_q = np.zeros(shape, dtype=np.int64)
        self.outputs = []
        self.drained = 0
        self.window_override = None
        self.counters = {"cfg_refused": 0}
        self._core_reset_state()

    def _core_reset_state(self):
        self.ingest = None
        self.readout = None
        self.cal_active = 0
        self.commit_pending = False
        for name in ("opened", "committed", "old", "duplicate", "stale", "cal_refused"):
            self.counters[name] = 0
        self.worlds = [[Record()] for _ in range(NUM_ALS)]
        self.uncertain_resolved = set()
        self.uncertain_seen = False
        self.next_report_set = 0

    def run(self, events):
        for event in events:
            self.apply(event)
        return self.outputs

    def apply(self, event):
        handler = {
            Block: self._block,
            WindowExpired: self._window_expired,
            LinkDownStale: self._link_down_stale,
            FramePulse: self._frame_pulse,
            ConfigWrite: self._config_write,
            WindowOverride: self._window_override,
            CalWrite: self._cal_write,
            CalCommit: self._cal_commit,
            Reset: self._reset,
            Drained: self._drained,
        }[type(event)]
        handler(event)

    # DISPATCHER
    def _block(self, block):
        if not 0 <= block.al < NUM_ALS:
            raise ModelError("AL %d out of range" % block.al)
        number = block.number & NUMBER_MASK
        ingest = self.ingest

        if ingest is None:
            self._open(number, block)
        elif number != ingest.number and (block.first or newer(number, ingest.number)):
            self._check_opened(ingest)
            self._resolve_stale_to(NUM_ALS)
            self._open(number, block)
        elif number != ingest.number:
            self._check_opened(ingest)
            self.counters["old"] += 1
            return
        elif block.al < ingest.in_al:
            self._check_opened(ingest)
            if block.al in self.uncertain_resolved:
                raise Ambiguous("AL %d of sounding %d was resolved by an uncertain block"
                                % (block.al, number))
            self.counters["duplicate"] += 1
            return
        elif not block.uncertain:
            ingest.opened_by = None

        self._resolve_stale_to(block.al)
        self._commit(block)
        self.ingest.in_al = block.al + 1

    def _check_opened(self, sounding):
        # Without the uncertain block that opened it, the sounding would open
        # later or not at all.
        if sounding.opened_by is not None:
            raise Ambiguous("sounding %d may not be open" % sounding.number)

    def _open(self, number, block):
        sounding = Sounding(number=number, config=dict(self.config), calset=self.cal_active,
                            opened_by=block.al if block.uncertain else None,
                            report_set=self.next_report_set)
        self.next_report_set = (self.next_report_set + 1) % REPORT_SETS
        self.readout = self.ingest
        self.ingest = sounding
        self.uncertain_resolved = set()
        self.counters["opened"] += 1

    def _resolve_stale_to(self, end):
        ingest = self.ingest
        while ingest.in_al < end:
            self._stale(ingest.in_al)
            ingest.in_al += 1

    # RESOLUTION
    def _commit(self, block):
        ingest = self.ingest
        al = block.al
        y_i = np.asarray(block.pilots[0], dtype=np.int64)
        y_q = np.asarray(block.pilots[1], dtype=np.int64)
        thresholds = ingest.thresholds()

        old_worlds = self.worlds[al]
        new_worlds = []
        for record in old_worlds:
            rho, g = ingest.gains(al, record.set_index)
            h_i, h_q = fixed.time_update(record.h_i if record.valid else y_i,
                                         record.h_q if record.valid else y_q,
                                         y_i, y_q, rho, g, record.valid)
            p, e1, e2 = fixed.stats(y_i, y_q, h_i, h_q)
            set_index = int(fixed.select_set(p, e1, e2, *thresholds))
            metrics = tuple(int(m) for m in fixed.metrics(p, e1, e2))
            new_worlds.append(Record(valid=True, set_index=set_index, h_i=np.asarray(h_i),
                                     h_q=np.asarray(h_q), stats=metrics))
        outcomes = [(record, False) for record in new_worlds]
        self._contribute(al, y_i, y_q, new_worlds, block.uncertain)
        if block.uncertain:
            self.uncertain_seen = True
            self.uncertain_resolved.add(al)
            outcomes += [(record, True) for record in old_worlds]
            new_worlds += old_worlds
        self.worlds[al] = self._merge(new_worlds)
        self.counters["committed"] += 1
        self._emit(al, outcomes)

    def _contribute(self, al, y_i, y_q, records, uncertain):
        """Record what the block may add to the sounding's report: one
        increment per possible state, and nothing if it may not have
        committed."""
        options = [None] if uncertain else []
        for record in records:
            increment = fixed.report_increments(y_i, y_q, record.h_i, record.h_q)
            if not any(option is not None and all(np.array_equal(a, b)
                                                  for a, b in zip(option, increment))
                       for option in options):
                options.append(increment)
        self.ingest.contributions[al] = options

    def _stale(self, al):
        self.counters["stale"] += 1
        self._emit(al, [(record, True) for record in self.worlds[al]])

    def _merge(self, worlds):
        merged = []
        for record in worlds:
            if not any(record.same(other) for other in merged):
                merged.append(record)
        if len(merged) > MAX_WORLDS:
            raise ModelError("too many possible states for AL")
        return merged

    def _emit(self, al, outcomes):
        blocks = [self._output(al, record, stale) for record, stale in outcomes]
        block = blocks[0]
        for other in blocks[1:]:
            if other.words != block.words and other.words not in block.alternatives:
                block.alternatives.append(other.words)
        self.outputs.append(block)
        self.ingest.last_output = len(self.outputs) - 1
        if al == NUM_ALS - 1:
            self._report()

    # QUALITY REPORT
    def _report(self):
        """The report follows AL 255 of the sounding. Each AL whose commit is
        uncertain multiplies the contents it can have."""
        sounding = self.ingest
        certain = []
        varying = []
        for al, options in sorted(sounding.contributions.items()):
            (certain if len(options) == 1 else varying).append((al, options))

        worlds = 1
        for _, options in varying:
            worlds *= len(options)
        unlisted = worlds > MAX_REPORT_WORLDS
        choices = itertools.product(*(options for _, options in varying))
        if unlisted:
            choices = [next(choices)]

        contents = []
        for choice in choices:
            chosen = certain + [(al, [option]) for (al, _), option in zip(varying, choice)]
            words = self._report_words(sounding.number, chosen)
            if words not in contents:
                contents.append(words)
        self.outputs.append(OutputBlock(sounding.number, None, contents[0], False, False, None,
                                        None, contents[1:], report=True, unlisted=unlisted))

    @staticmethod
    def _report_words(number, contributions):
        power = np.zeros((LAYERS, fixed.SUBBANDS), dtype=np.int64)
        residual = np.zeros((LAYERS, fixed.SUBBANDS), dtype=np.int64)
        counts = [0] * LAYERS
        for al, (option,) in contributions:
            if option is None:
                continue
            layer = al % LAYERS
            power[layer] += option[0]
            residual[layer] += option[1]
            counts[layer] += 1
        return link.report_block(number, power.tolist(), residual.tolist(), counts)

    def _output(self, al, record, stale):
        sounding = self.ingest
        calset = sounding.calset
        if not record.valid:
            words = link.output_block(sounding.number, al, True, True, 0, calset, None)
            return OutputBlock(sounding.number, al, words, True, True, 0, calset)
        o_i, o_q = fixed.interpolate(record.h_i, record.h_q, self.coeffs, record.set_index)
        antenna = al // LAYERS
        z = fixed.calibrate(o_i, o_q, self.cal_i[calset, antenna], self.cal_q[calset, antenna])
        words = link.output_block(sounding.number, al, stale, False, record.set_index, calset, z)
        return OutputBlock(sounding.number, al, words, stale, False, record.set_index, calset)

    # STALE REASONS
    def _window_expired(self, event):
        if self.ingest is not None:
            self._check_opened(self.ingest)
            self._resolve_stale_to(NUM_ALS)

    def _link_down_stale(self, event):
        ingest = self.ingest
        if ingest is None or ingest.in_al != event.al:
            raise ModelError("readout cannot wait at AL %d" % event.al)
        self._check_opened(ingest)
        self._stale(event.al)
        ingest.in_al += 1

    # CALIBRATION SETS
    def _frame_pulse(self, event):
        if self.commit_pending:
            self.cal_active ^= 1
            self.commit_pending = False

    def _cal_commit(self, event):
        self.commit_pending = True

    def set_in_use(self, calset, busy=None):
        """True while a sounding that latched the set has ALs to resolve or
        to read out. The ingest sounding gives its set up at the end of its
        readout like any other, also when no sounding follows it. The events
        only mark that end once every output has left the link (Drained), so
        before that busy must say whether the readout is still running."""
        for sounding in (self.readout, self.ingest):
            if sounding is None or sounding.calset != calset:
                continue
            if sounding.in_al < NUM_ALS:
                return True
            if sounding.last_output >= self.drained:
                if busy is None:
                    raise Ambiguous("sounding %d may still be in readout" % sounding.number)
                if busy:
                    return True
        return False

    def _cal_write(self, event):
        pending = self.cal_active ^ 1
        if self.commit_pending or self.set_in_use(pending, event.busy):
            self.counters["cal_refused"] = (self.counters["cal_refused"] + 1) & 0xFFFF
            return
        target = self.cal_q if event.q_not_i else self.cal_i
        target[pending, event.antenna, event.group] = signed(event.value, 18)

    # CONFIGURATION
    def _config_write(self, event):
        if event.name not in CONFIG_FIELDS:
            raise ModelError("unknown configuration field %s" % event.name)
        value = stored_value(event.name, event.value)
        if event.name == "ingest_window" and not INGEST_WINDOW_MIN <= value <= INGEST_WINDOW_MAX:
            self.counters["cfg_refused"] = min(self.counters["cfg_refused"] + 1, 0xFFFF)
            return
        if event.name == "ingest_window" and self.window_override is not None:
            return
        self.config[event.name] = value

    def _window_override(self, event):
        self.window_override = event.value & 0xFFFF
        self.config["ingest_window"] = self.window_override

    # RESETS AND DRAIN
    def _reset(self, event):
        if event.domain == "core":
            first, last = event.lost if event.lost is not None else (self.drained, None)
            if last is not None:
                del self.outputs[max(last, self.drained):]
            self._mark_optional(max(first, self.drained), len(self.outputs))
            self._core_reset_state()
        elif event.domain == "tx":
            first, last = event.lost if event.lost is not None else (self.drained,
                                                                     len(self.outputs))
            self._mark_optional(max(first, self.drained), min(last, len(self.outputs)))
            if event.dropped is not None:
                if event.dropped < self.drained or not self.outputs[event.dropped].report:
                    raise ModelError("output %d is no report in flight" % event.dropped)
                del self.outputs[event.dropped]
                soundings = [self.readout] + ([self.ingest] if self.ingest is not self.readout else [])
                for sounding in soundings:
                    if sounding is not None and sounding.last_output > event.dropped:
                        sounding.last_output -= 1
        elif event.domain == "reg":
            self.config = reset_config()
            self.counters["cfg_refused"] = 0
            if self.window_override is not None:
                self.config["ingest_window"] = self.window_override
        elif event.domain != "rx":
            raise ModelError("unknown reset domain %s" % event.domain)

    def _mark_optional(self, first, last):
        for block in self.outputs[first:last]:
            block.optional = True

    def _drained(self, event):
        self.drained = len(self.outputs)

    # STATUS
    def counter(self, name):
        if self.uncertain_seen:
            raise Ambiguous("counters depend on the uncertain blocks")
        return self.counters[name]

    def al_stats(self, al):
        """STATS word of an AL as the statistics window returns it."""
        worlds = self.worlds[al]
        if len(worlds) > 1:
            raise Ambiguous("AL %d has more than one possible state" % al)
        record = worlds[0]
        if not record.valid:
            return 0
        snr_metric, ds_metric = record.stats
        return ((snr_metric & 0x7FF) | ((ds_metric & 0x7FF) << 11)
                | (record.set_index << 24) | (1 << 31))
