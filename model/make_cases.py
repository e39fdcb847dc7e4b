#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import tempfile

# Keep numpy single-threaded on the shared build machine.
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chbuf_model import buffer, channel, link  # noqa: E402
from chbuf_model import fixed  # noqa: E402
from chbuf_model.buffer import Ambiguous  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# REGISTERS
REGISTERS = {
    "CTRL": 0x0002,
    "STATUS": 0x0003,
    "DOPPLER_CLASS": 0x0010,
    "INGEST_WINDOW": 0x0011,
    "T_SNR": 0x0012,
    "T_DS0": 0x0013,
    "T_DS1": 0x0014,
    "T_WIDE": 0x0015,
    "RHO_0": 0x0018,
    "RHO_1": 0x0019,
    "RHO_2": 0x001A,
    "RHO_3": 0x001B,
    "G_0": 0x001C,
    "G_1": 0x001D,
    "G_2": 0x001E,
    "G_3": 0x001F,
    "G_0_1": 0x0051,
    "G_0_2": 0x0052,
    "G_0_3": 0x0053,
    "G_1_1": 0x0055,
    "G_1_2": 0x0056,
    "G_1_3": 0x0057,
    "G_2_1": 0x0059,
    "G_2_2": 0x005A,
    "G_2_3": 0x005B,
    "RX_GOOD": 0x0020,
    "RX_CRC_ERR": 0x0021,
    "RX_FRAME_ERR": 0x0022,
    "RX_RELOCK": 0x0024,
    "CORE_OPENED": 0x0028,
    "CORE_COMMITTED": 0x0029,
    "CORE_OLD": 0x002A,
    "CORE_DUPLICATE": 0x002B,
    "CORE_STALE": 0x002C,
    "CAL_REFUSED": 0x0031,
    "CFG_REFUSED": 0x0032,
    "CAL_I": 0x1000,
    "CAL_Q": 0x1400,
    "AL_STATS": 0x2000,
}
CONFIG_REGISTERS = {
    "DOPPLER_CLASS": "doppler_class",
    "INGEST_WINDOW": "ingest_window",
    "T_SNR": "t_snr",
    "T_DS0": "t_ds0",
    "T_DS1": "t_ds1",
    "T_WIDE": "t_ds2",
}
REGISTERS.update({
    "ALARM": 0x0004,
    "SOUNDING": 0x0006,
    "RX_DROP": 0x0023,
    "CORE_LOST": 0x002D,
    "CORE_DEADLINE": 0x002E,
    "TX_SENT": 0x0030,
    "LANE": 0x0040,
    "ALARM_MASK": 0x0005,
})
ALARM_LINK = 1 << 0
ALARM_DEADLINE = 1 << 1
ALARM_FAULT = 1 << 2
ALARM_ALL = ALARM_LINK | ALARM_DEADLINE | ALARM_FAULT
CTRL_RX_RESET = 1 << 0
CTRL_CORE_RESET = 1 << 1
STATUS_OB_OVERRUN = 1 << 5
DEADLINE_US = 1000.0
CORE_RESET_WAIT_US = 200                # longest hold of the last SCK edge for an update start
CTRL_CAL_COMMIT = 1 << 8
STATUS_LINK_UP = 1 << 0
STATUS_COMMIT_PENDING = 1 << 2
STATUS_CAL_ACTIVE = 1 << 3
STATUS_INGEST_VALID = 1 << 4

# TIMING
PILOT_BLOCK_US = 208 / 150.0
OUTPUT_BLOCK_US = 412 / 150.0
REPORT_BLOCK_US = 208 / 150.0
OUTPUT_GROUPS = 103
REPORT_GROUPS = 52
CUT_LEAD_BITS = 42                      # hold end to the link stop at the pins, in bits
CUT_BEFORE_END_BITS = 7                 # where a reset stops the link in a block's last group
REPORT_WRITE_US = 3.0                   # readout of AL 255 finished to the report's last word
GROUP_US = 4 / 150.0
BIT_US = GROUP_US / 16
SPI_US = (11.5, 25.0)                   # one 56-bit frame at 5 MHz, and a slow testbench
SPI_FRAME_US = 11.6                     # frame start to the 56th SCK rise in the testbench
CORE_SNAPSHOT_NS = 1200                 # 1 us snapshot age, pin register and port reset copy
FRAME_PULSE_US = (0.1, 1.0)
READOUT_LATENCY_US = 8.0                # last state write to first group on the output link
OUTPUT_BUFFER_BLOCKS = 8
STATE_LEAD_US = 40                      # a held reset write starts this long before its state
WINDOW_MARGIN_US = 10.0
WINDOW_EDGE_US = 40                     # counter reads this far from a window end
SETTLE_US = 100                         # link lock after power-up, and relock
MAX_ALTERNATIVES = 3


COEFFS = None


def hex_word(value):
    return "%08x" % (int(value) & 0xFFFFFFFF)


# PILOTS
class Pilots:
    """Pilots from the channel generator, one batch of 32 ALs per generator so
    that its tables stay small."""

    BATCH = 32

    def __init__(self, seed, delay_spread_ns=300.0, doppler_hz=50.0, snr_db=20.0):
        self.channels = [channel.Channel(delay_spread_ns, doppler_hz, self.BATCH,
                                         seed=seed * 1000 + batch, snr_db=snr_db,
                                         subcarriers=np.arange(0))
                         for batch in range(buffer.NUM_ALS // self.BATCH)]
        self.cache = {}

    def get(self, sounding, al):
        batch = al // self.BATCH
        key = (sounding, batch)
        if key not in self.cache:
            _, y_i, y_q = self.channels[batch].sounding(sounding)
            self.cache[key] = (y_i, y_q)
        y_i, y_q = self.cache[key]
        index = al % self.BATCH
        return (tuple(int(v) for v in y_i[index]), tuple(int(v) for v in y_q[index]))


# CASE BUILDER
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.pilots = Pilots(seed)
        self.model = buffer.ChannelBuffer(coeffs=COEFFS)
        self.lines = []
        self.now = 0.0
        self.since_open = None          # (lo, hi) us since the ingest sounding opened
        self.link_end = []              # estimated end of each output block on the link
        self.last_ready = 0.0           # earliest readout start of the last output block
        self.readout_resume = 0.0       # readout waits for the report writer until then
        self.epoch = 0                  # first output after the last core reset
        self.stalls = []                # (output, interlock wait) of the last event
        self.check_sets = False         # the testbench checks the set of every opening
        self.random = random.Random(seed)
        self.dropped_reports = 0        # reports that a transmit reset took off the output list
        self.wait_us(SETTLE_US)

    # MODEL AND TIMING
    def _elapse(self, lo, hi=None):
        hi = lo if hi is None else hi
        step = (lo + hi) / 2.0 if math.isfinite(hi) else lo
        start, since = self.now, self.since_open
        if self._window_state() == "open":
            # Expire where the window certainly ends, so that the output
            # estimate sees the stale ALs at that time.
            remaining = (self.model.ingest.config["ingest_window"] + WINDOW_MARGIN_US
                         - since[0])
            if remaining < lo:
                fraction = remaining / lo
                self.now = start + fraction * step
                self.since_open = (since[0] + remaining, since[1] + fraction * hi)
                self._expire_if_certain()
        self.now = start + step
        if since is not None:
            self.since_open = (since[0] + lo, since[1] + hi)
        self._expire_if_certain()

    def _window_state(self):
        ingest = self.model.ingest
        if ingest is None or ingest.in_al >= buffer.NUM_ALS or self.since_open is None:
            return "closed"
        window = ingest.config["ingest_window"]
        if self.since_open[0] >= window + WINDOW_MARGIN_US:
            return "expired"
        if self.since_open[1] < window - WINDOW_MARGIN_US:
            return "open"
        return "unknown"

    def _expire_if_certain(self):
        if self._window_state() == "expired":
            self._event(buffer.WindowExpired())

    def _event(self, event):
        """Apply an event to the model and return how long the dispatcher
        may have to wait for the readout of the previous sounding."""
        before = len(self.model.outputs)
        self.model.apply(event)
        self.stalls = [(index, self._schedule(index))
                       for index in range(before, len(self.model.outputs))]
        return max((stall for _, stall in self.stalls), default=-math.inf)

    def _schedule(self, index):
        block = self.model.outputs[index]
        previous = self.link_end[-1] if self.link_end else 0.0

        # The report is written after the readout of AL 255, and no AL is
        # handed out to either lane until its last word is in.
        if block.report:
            ready = max(self.now, self.last_ready)
            self.readout_resume = ready + REPORT_WRITE_US
            self.link_end.append(max(ready + READOUT_LATENCY_US + REPORT_WRITE_US, previous)
                                 + REPORT_BLOCK_US)
            return -math.inf

        # A resolution waits until the sounding before has read the AL.
        ready = max(self.now, self.readout_resume)
        stall = -math.inf
        for earlier in range(index - 1, self.epoch - 1, -1):
            if self.model.outputs[earlier].al == block.al:
                stall = self.link_end[earlier] - self.now
                ready = max(ready, self.link_end[earlier]
                            - OUTPUT_BUFFER_BLOCKS * OUTPUT_BLOCK_US)
                break
        self.last_ready = ready
        self.link_end.append(max(ready + READOUT_LATENCY_US, previous) + OUTPUT_BLOCK_US)
        return stall

    def link_time(self, index):
        return REPORT_BLOCK_US if self.model.outputs[index].report else OUTPUT_BLOCK_US

    def report_index(self, number):
        """Output index of the last report of a sounding."""
        return max(i for i, block in enumerate(self.model.outputs)
                   if block.report and block.number == number)

    def _command(self, text):
        self.lines.append(text)

    # STIMULUS
    def spi_write(self, register, value, offset=0):
        self._command("spi_write %04x %s" % (REGISTERS[register] + offset, hex_word(value)))
        self._elapse(*SPI_US)

    def spi_read(self, register, value, mask=None, offset=0):
        text = "spi_read %04x %s" % (REGISTERS[register] + offset, hex_word(value))
        if mask is not None:
            text += " " + hex_word(mask)
        self._command(text)
        self._elapse(*SPI_US)

    def config(self, register, value):
        self.spi_write(register, value)
        name = CONFIG_REGISTERS.get(register)
        if name is None and register.startswith(("RHO_", "G_")):
            name = register.lower().replace("_", "", 1)
        self._event(buffer.ConfigWrite(name, value))

    def window_override(self, us):
        """The testbench writes the window to the register, which refuses a
        value outside its range, and forces the core copy to it for the rest
        of the case."""
        self._command("window_override %d" % us)
        self._elapse(*SPI_US)
        self._event(buffer.ConfigWrite("ingest_window", us))
        self._event(buffer.WindowOverride(us))

    def counter(self, register, name):
        # Leave time for the block in flight and the counter snapshot.
        self.wait_us(5)
        self.spi_read(register, self.model.counter(name))

    def al_stats(self, al):
        self.spi_read("AL_STATS", self.model.al_stats(al), offset=al)

    def cal_write(self, q_not_i, antenna, group, value, busy=None):
        register = "CAL_Q" if q_not_i else "CAL_I"
        self.spi_write(register, value & 0x3FFFF, offset=antenna * 32 + group)
        self._event(buffer.CalWrite(q_not_i, antenna, group, value, busy))

    def cal_commit(self):
        self.spi_write("CTRL", CTRL_CAL_COMMIT)
        self._event(buffer.CalCommit())

    def frame_pulse(self):
        self._command("frame_pulse")
        self._elapse(*FRAME_PULSE_US)
        self._event(buffer.FramePulse())

    def idle(self, groups):
        self._command("idle %d" % groups)
        self._elapse(groups * GROUP_US)

    def wait_us(self, us):
        self._command("wait_us %d" % us)
        self._elapse(us)

    def block(self, number, al, first=False, pilots=None, fate="good", corrupt=None,
              cut=None, stall=False):
        """Send one pilot block. fate says what reaches the core: good, lost or
        uncertain. A block may wait behind the readout of the previous
        sounding only where the scenario says so, because a full block FIFO
        drops blocks at a time the model cannot tell."""
        if pilots is None:
            pilots = self.pilots.get(number, al)
        words = link.pilot_block(number, al, first, pilots)
        mark = len(self.lines)
        if corrupt is not None:
            self._command("corrupt %d" % corrupt)
            fate = "lost"
        if cut is not None:
            self._command("cut %d" % cut)
            fate = "lost"
        self._command("block")
        self.lines.extend(hex_word(w) for w in words)
        self._command("end")

        groups = cut if cut is not None else link.PILOT_BLOCK_WORDS // link.WORDS_PER_GROUP
        self._elapse(groups * GROUP_US)
        if fate == "lost":
            return
        ingest = self.model.ingest
        joins = ingest is not None and number == ingest.number and al >= ingest.in_al
        if joins and self._window_state() == "unknown":
            raise Ambiguous("%s: block %04x/%d arrives at the window edge"
                            % (self.name, number, al))
        opened = self.model.counters["opened"]
        readout = self.model.readout
        waits = self._event(buffer.Block(number, al, first, pilots,
                                         uncertain=(fate == "uncertain")))
        if self.model.counters["opened"] != opened:
            self.since_open = (-self._open_delay(number, readout), 0.0)
            if self.check_sets and fate == "good":
                self.lines.insert(mark, "expect_open %04x %d" % (number & buffer.NUMBER_MASK,
                                                                 self.model.ingest.report_set))
        if waits > -WINDOW_MARGIN_US and not stall:
            raise Ambiguous("%s: block %04x/%d may wait for the readout" % (self.name, number, al))

    def _open_delay(self, number, readout):
        """How long an opening block may wait before the core takes it, and
        the window starts: until the stale sweep of the sounding before has
        passed its interlocks, and until the readout of the one before that
        has passed AL 255."""
        delay = 0.0
        for index, stall in self.stalls:
            if self.model.outputs[index].number != number:
                delay = max(delay, stall)
        if readout is not None:
            last = [i for i in range(self.epoch, len(self.model.outputs))
                    if (self.model.outputs[i].number, self.model.outputs[i].al)
                    == (readout.number, buffer.NUM_ALS - 1)]
            if last:
                delay = max(delay, self.link_end[last[-1]] - OUTPUT_BLOCK_US - self.now)
        return delay

    def wait_output(self, number, al):
        """Wait until the estimated end of an output block on the link."""
        index = max(i for i, block in enumerate(self.model.outputs)
                    if (block.number, block.al) == (number, al))
        self.wait_us(math.ceil(self.link_end[index] - self.now))

    def sounding(self, number, als, first_al=None, gap_us=0):
        als = list(als)
        first_al = als[0] if first_al is None else first_al
        for al in als:
            self.block(number, al, first=(al == first_al))
            if gap_us:
                self.wait_us(gap_us)

    def expect_meetings(self, count):
        self._command("expect_meetings %d" % count)

    def clock_stop(self, ns):
        self._command("clock_stop %d" % ns)
        self._elapse(ns / 1000.0)

    def link_down_stale(self, first, last):
        for al in range(first, last + 1):
            self._event(buffer.LinkDownStale(al))

    def reset(self, domain, ns):
        """Hold a domain in reset through CTRL. The register domain takes one
        write of REG_RESET and a wait."""
        self._command("reset %s %d" % (domain, ns))
        writes = 1 if domain == "reg" else 2
        early = self.now + SPI_US[0]
        asserted = self.now + SPI_US[1]
        late = self.now + SPI_US[1] * writes + ns / 1000.0
        self._elapse(SPI_US[0] * writes + ns / 1000.0, SPI_US[1] * writes + ns / 1000.0)
        if domain == "core":
            self._core_reset(self._sent_before(early), asserted)
            return
        lost = None
        if domain == "tx":
            lost = (self._sent_before(early), self._started_after(late))
        self._event(buffer.Reset(domain, lost))
        if lost is not None:
            self._reschedule(lost[0], lost[1], self.now)

    def reset_at(self, state, domain, entry, ns=2000):
        """Reset whose asserting write holds its last SCK edge until the
        report enters the state given, which is estimated for the time entry.
        The testbench fails the case when the reset finds another state, so
        the outcome follows the specification's table of report states and
        does not depend on the estimate."""
        lead = math.floor(entry - STATE_LEAD_US - self.now)
        if lead > 0:
            self.wait_us(lead)
        self._command("reset_at %s %s %d" % (state, domain, ns))
        held = max(SPI_US[0], entry - self.now)
        self._elapse(held + ns / 1000.0 + SPI_US[0], held + ns / 1000.0 + SPI_US[1])
        report = None
        if state != "filling":
            report = max(i for i, block in enumerate(self.model.outputs) if block.report)
            if report < self.model.drained:
                raise buffer.ModelError("%s: no report in flight for a reset" % self.name)

        # A core reset finishes the block on the link and loses the rest.
        if domain == "core":
            if report is None:
                self._core_reset(self._sent_before(entry), entry)
            elif state == "sending":
                self._core_reset(report + 1, entry, last=report + 1)
            else:
                self._core_reset(self._sent_before(entry), entry, last=report)
            return

        # A transmit reset loses the blocks in the output buffer and, in
        # every state but filling, the report.
        if report is None:
            lost = (self._sent_before(entry), self._started_after(entry))
        elif state == "sending":
            lost = (report, report)
        else:
            lost = (self._sent_before(entry), report)
        self._event(buffer.Reset("tx", lost, report))
        if report is not None:
            del self.link_end[report]
            self.dropped_reports += 1
        self._reschedule(lost[0], lost[1], self.now)

    def tx_reset_held(self, ns):
        """Transmit reset held long enough for the readout to stop behind it.
        Only the blocks handed out before the reset asserts may be lost, and
        the rest follow once it ends."""
        self._command("reset tx %d" % ns)
        early = self.now + SPI_US[0]
        asserted = self.now + SPI_US[1]
        self._elapse(2 * SPI_US[0] + ns / 1000.0, 2 * SPI_US[1] + ns / 1000.0)
        lost = (self._sent_before(early), self._started_after(asserted))
        self._event(buffer.Reset("tx", lost))
        self._reschedule(lost[0], lost[1], self.now)

    def reset_in_block(self, ns, number, al, bits):
        """Transmit reset whose asserting write holds its last SCK edge until
        the receiver has taken the given bits of an output block, or with al
        None of the sounding's report. The testbench fails the case unless the
        reset stops the link in the last group of that block."""
        if al is None:
            index = self.report_index(number)
        else:
            index = max(i for i, block in enumerate(self.model.outputs)
                        if (block.number, block.al) == (number, al))
        block_bits = 16 * round(self.link_time(index) / GROUP_US)
        entry = self.link_end[index] - (block_bits - bits) * BIT_US
        lead = math.floor(entry - STATE_LEAD_US - self.now)
        if lead > 0:
            self.wait_us(lead)
        self._command("reset_in_block tx %d %04x %s %d"
                      % (ns, number, "report" if al is None else al, bits))
        held = max(SPI_US[0], entry - self.now)
        self._elapse(held + ns / 1000.0 + SPI_US[0], held + ns / 1000.0 + SPI_US[1])

        # The cut report leaves the output list, and a cut block is lost with
        # the blocks handed out behind it.
        if al is None:
            lost, dropped = (index, index), index
            self.dropped_reports += 1
        else:
            lost, dropped = (self._sent_before(entry), self._started_after(entry)), None
            if not lost[0] <= index < lost[1]:
                raise buffer.ModelError("%s: the cut block is outside the lost range" % self.name)
        self._event(buffer.Reset("tx", lost, dropped))
        if dropped is not None:
            del self.link_end[dropped]
        self._reschedule(lost[0], lost[1], self.now)

    def lost_read(self):
        """CORE_LOST, which the testbench expects as the blocks and reports
        assigned since the last core reset less those it received whole.
        Every output of the list was assigned, also one that may be lost."""
        self.wait_us(5)
        self._command("lost_read %d" % (len(self.model.outputs) + self.dropped_reports))
        self._elapse(*SPI_US)

    def sent_read(self):
        self.wait_us(5)
        self._command("sent_read")
        self._elapse(*SPI_US)

    def _core_reset(self, first, asserted, last=None):
        """The reset flushes the output buffer and stops the readout, so a
        block that had not started on the link when the reset was asserted
        at the latest is never sent."""
        if last is None:
            last = self._link_start_after(asserted)
        self.since_open = None
        self._event(buffer.Reset("core", (first, last)))
        del self.link_end[len(self.model.outputs):]
        self.epoch = len(self.model.outputs)
        self._reschedule(first, None, self.now)

    def _sent_before(self, time):
        """Outputs that have certainly left the link by the time given."""
        margin = 20.0
        return self.model.drained + sum(1 for end in self.link_end[self.model.drained:]
                                        if end < time - margin)

    def _started_after(self, time):
        """First output whose readout certainly starts after the time given.
        Readout runs ahead of the link by the output buffer and one block in
        each lane."""
        margin = 20.0
        ahead = (OUTPUT_BUFFER_BLOCKS + 3) * OUTPUT_BLOCK_US
        for index in range(self.model.drained, len(self.link_end)):
            if self.link_end[index] - ahead > time + margin:
                return index
        return len(self.link_end)

    def _link_start_after(self, time):
        """First output that certainly starts on the link after the time given."""
        margin = 20.0
        for index in range(self.model.drained, len(self.link_end)):
            if self.link_end[index] - self.link_time(index) > time + margin:
                return index
        return len(self.link_end)

    def _reschedule(self, first, last, time):
        """Lost blocks take no link time, and the link restarts after the reset."""
        last = len(self.link_end) if last is None else last
        previous = time
        for index in range(first, len(self.link_end)):
            if index < last:
                self.link_end[index] = time
                continue
            duration = self.link_time(index)
            previous = max(previous, self.link_end[index] - duration) + duration
            self.link_end[index] = previous

    def drain(self, final=False):
        outputs = self.model.outputs
        if outputs and outputs[-1].optional:
            raise Ambiguous("%s: drain after an optional block" % self.name)
        self._command("expect_drain %d" % len(outputs))
        if final:
            return
        end = self.link_end[-1] if self.link_end else self.now
        wait = max(0.0, end - self.now)
        self._elapse(0.9 * wait, math.inf)
        self.now = max(self.now, end)
        self._event(buffer.Drained())

    # HOST PORT AND ALARMS
    def alarm_read(self, value, mask=ALARM_ALL):
        self.spi_read("ALARM", value, mask)

    def alarm_clear(self, bits=ALARM_ALL):
        self.spi_write("ALARM", bits)

    def alarm_pins(self, value):
        self._command("alarm_pins %x" % value)

    def alarm_pins_after_core_reset(self, ns, value):
        self._command("alarm_pins_after_core_reset %d %x" % (ns, value))

    def alarm_raised(self, bits):
        """Read ALARM and the pins with the bits given set, then clear them
        and see both return to 0."""
        self.wait_us(5)
        self.alarm_read(bits)
        self.alarm_pins(bits)
        self.alarm_clear(bits)
        self.alarm_read(0)
        self.alarm_pins(0)

    def sounding_read(self, ingest, readout):
        self.spi_read("SOUNDING", (readout << 16) | ingest)

    def lane_read(self, lane, number, al):
        """LANEp registers after lane p measured the block of AL al. The
        sums come from the pilots and the new states of that block."""
        worlds = self.model.worlds[al]
        if len(worlds) != 1 or not worlds[0].valid:
            raise Ambiguous("%s: AL %d has no single state for its lane sums" % (self.name, al))
        if al % 2 != lane:
            raise buffer.ModelError("AL %d is not measured in lane %d" % (al, lane))
        y_i, y_q = self.pilots.get(number, al)
        p, e1, e2 = (int(v) for v in fixed.stats(y_i, y_q, worlds[0].h_i, worlds[0].h_q))
        base = 8 * lane
        self.wait_us(5)
        self.spi_read("LANE", (1 << 31) | al, offset=base)
        for offset, value in ((1, p & 0xFFFFFFFF), (2, p >> 32), (3, e1 & 0xFFFFFFFF),
                              (4, e1 >> 32), (5, e2 & 0xFFFFFFFF), (6, e2 >> 32)):
            self.spi_read("LANE", value, offset=base + offset)

    def cut_idle(self, bits):
        self._command("cut_idle %d" % bits)
        self._elapse(GROUP_US, 2 * GROUP_US)

    def overrun(self):
        self._command("overrun")
        self._elapse(0.2, 1.0)

    def core_reset_in_update(self, ns):
        """Core reset whose write takes effect just after an update lane
        starts a block. The testbench holds the last SCK edge for it."""
        self._command("reset core %d update" % ns)
        early = self.now + SPI_US[0]
        asserted = self.now + SPI_US[1] + CORE_RESET_WAIT_US
        self._elapse(2 * SPI_US[0] + ns / 1000.0,
                     2 * SPI_US[1] + ns / 1000.0 + CORE_RESET_WAIT_US)
        self._core_reset(self._sent_before(early), asserted)

    def board_reset(self, ns):
        """reset_n low for the time given. Every domain resets, and the
        testbench reads ID, CTRL and STATUS after it."""
        self._command("reset board %d" % ns)
        first = self._sent_before(self.now)
        asserted = self.now
        self._elapse(3 * SPI_US[0] + ns / 1000.0, 3 * SPI_US[1] + ns / 1000.0)
        self.since_open = None
        self._event(buffer.Reset("rx"))
        self._event(buffer.Reset("reg"))
        self._event(buffer.Reset("tx", (first, len(self.model.outputs))))
        self._core_reset(first, asserted)

    def hold_core_reset(self, ctrl):
        """Raw CTRL write that sets CORE_RESET, with the link idle."""
        if len(self.model.outputs) != self.model.drained:
            raise Ambiguous("%s: core reset held with outputs in flight" % self.name)
        self.spi_write("CTRL", ctrl)
        self._core_reset(self.model.drained, self.now)

    def hold_rx_reset(self, ctrl):
        """Raw CTRL write that sets RX_RESET."""
        self.spi_write("CTRL", ctrl)
        self._event(buffer.Reset("rx"))

    # OUTPUT
    def finish(self):
        if not self.lines or not self.lines[-1].startswith("expect_drain"):
            self.drain(final=True)
        stimulus = "\n".join(self.lines) + "\n"
        expected = []
        for block in self.model.outputs:
            if block.report:
                listed = not block.unlisted
            else:
                listed = len(block.alternatives) <= MAX_ALTERNATIVES
            flags = ([] if listed else ["any"]) + (["optional"] if block.optional else [])
            expected.append(" ".join(["block"] + flags))
            expected.extend(hex_word(w) for w in block.words)
            for words in block.alternatives if listed else []:
                expected.append("block or")
                expected.extend(hex_word(w) for w in words)
        self.check_optional_runs()
        return stimulus, "\n".join(expected) + "\n"

    def check_optional_runs(self):
        """The testbench matches optional blocks by header bits 31:8, so a
        run of them and the block after it must not repeat those bits. A
        report has the bits of AL 0 of its sounding."""
        outputs = self.model.outputs
        run = set()
        for block in outputs:
            key = block.words[0] >> 8
            if key in run:
                raise Ambiguous("%s: header %04x/%d repeats across an optional run"
                                % (self.name, key >> 8, key & 0xFF))
            if block.optional:
                run.add(key)
            else:
                run = set()


# CASES
# The short cases end a sounding with a window of a few tens of microseconds,
# and some keep one open through a long outage, so they set the window
# through the testbench. The window_range case covers the register.
def start(case, window=None, doppler_class=None):
    if window is not None:
        case.window_override(window)
    if doppler_class is not None:
        case.config("DOPPLER_CLASS", doppler_class)


# The smoke case also runs on the synthesized netlist, where the window cannot
# be overridden, so its second sounding ends the first.
def case_smoke(case):
    case.sounding(0x0001, range(4))
    case.block(0x0001, 3, pilots=case.pilots.get(0x0008, 3))
    for al in range(4, 8):
        case.block(0x0001, al)
    case.counter("CORE_DUPLICATE", "duplicate")
    case.wait_us(60)
    case.spi_read("STATUS", STATUS_LINK_UP | STATUS_INGEST_VALID,
                  STATUS_LINK_UP | STATUS_INGEST_VALID | STATUS_COMMIT_PENDING)
    case.counter("CORE_OPENED", "opened")
    case.counter("CORE_COMMITTED", "committed")
    case.counter("CORE_STALE", "stale")
    case.spi_read("RX_GOOD", 9)
    case.al_stats(0)
    case.al_stats(7)
    case.al_stats(8)
    case.sounding(0x0002, range(8))
    case.counter("CORE_STALE", "stale")


def two_soundings_with(case, second, window=50):
    """A first sounding of 16 ALs, closed by a 50 us window, then a second
    sounding built by the function given."""
    start(case, window=50)
    case.sounding(0x0100, range(16))
    case.wait_us(100)
    start(case, window=window)
    second()


def case_crc_error(case):
    def second():
        for al in range(16):
            case.block(0x0101, al, first=(al == 0), corrupt=(40 if al == 7 else None))
            # A CRC error drops lock, so the link may need to realign.
            if al == 7:
                case.wait_us(SETTLE_US)
        case.spi_read("RX_CRC_ERR", 1)
        case.counter("CORE_STALE", "stale")
    two_soundings_with(case, second, window=400)


def case_cut_block(case):
    def second():
        for al in range(16):
            case.block(0x0101, al, first=(al == 0), cut=(20 if al == 7 else None))
            if al == 7:
                case.wait_us(SETTLE_US)
        case.spi_read("RX_FRAME_ERR", 1)
        case.counter("CORE_STALE", "stale")
    two_soundings_with(case, second, window=400)


def case_duplicate(case):
    start(case, window=50)
    number = 0x0200
    for al in range(10):
        case.block(number, al, first=(al == 0))
    case.block(number, 5, pilots=case.pilots.get(number + 7, 5))
    for al in range(10, 16):
        case.block(number, al)
    case.block(number, 15, pilots=case.pilots.get(number + 7, 15))
    case.counter("CORE_DUPLICATE", "duplicate")
    case.wait_us(60)
    case.sounding(number + 1, range(8))


def case_older(case):
    def second():
        case.sounding(0x0101, range(8))
        case.block(0x0100, 255, pilots=case.pilots.get(0x0177, 255))
        case.block(0x00FF, 8, pilots=case.pilots.get(0x0177, 8))
        for al in range(8, 16):
            case.block(0x0101, al)
        case.counter("CORE_OLD", "old")
        case.counter("CORE_OPENED", "opened")
    two_soundings_with(case, second)


def case_first_after_reset_equal_number(case):
    start(case, window=50)
    case.sounding(0x0000, range(8))
    case.wait_us(60)
    case.drain()
    case.reset("core", 2000)
    case.wait_us(20)
    case.sounding(0x0000, range(8))
    case.counter("CORE_OPENED", "opened")
    case.counter("CORE_DUPLICATE", "duplicate")


def case_front_end_restart(case):
    start(case, window=50)
    case.sounding(30000, range(8))
    case.wait_us(60)
    case.block(0x0000, 0, first=False, pilots=case.pilots.get(0x0077, 0))
    case.sounding(0x0000, range(8))
    case.counter("CORE_OLD", "old")
    case.counter("CORE_OPENED", "opened")


def case_calibration_commit(case):
    start(case, window=50)
    loaded = [(False, 0, 0, 0x0C000), (True, 0, 0, 0x08000), (False, 0, 5, -0x10000),
              (True, 1, 3, -0x04000), (False, 1, 31, 0x1FFFF), (False, 31, 31, 0x00000)]
    for q_not_i, antenna, group, value in loaded:
        case.cal_write(q_not_i, antenna, group, value)
    case.counter("CAL_REFUSED", "cal_refused")

    case.sounding(0x0300, range(16))
    case.cal_commit()
    case.spi_read("STATUS", STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE)
    case.cal_write(False, 0, 0, 0x02000)
    case.counter("CAL_REFUSED", "cal_refused")
    case.wait_us(60)
    case.frame_pulse()
    case.spi_read("STATUS", STATUS_CAL_ACTIVE, STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE)

    # Set 0 is pending now and still read out for the first sounding.
    case.cal_write(False, 0, 1, 0x02000, busy=True)
    case.counter("CAL_REFUSED", "cal_refused")
    case.sounding(0x0301, range(16))


# CALIBRATION LOADS BETWEEN SOUNDINGS
# Each load covers groups of antennas 0 and 1, which the soundings below
# carry, so a refused write shows in their words as well as in CAL_REFUSED.
RELOAD_FIRST = [(False, 0, 0, 0x0C000), (True, 0, 0, 0x04000), (False, 0, 31, -0x20000),
                (True, 0, 31, 0x1FFFF), (False, 1, 7, 0x08000), (True, 1, 7, -0x08000)]
RELOAD_SECOND = [(False, 0, 0, -0x0C000), (True, 0, 0, 0x10000), (False, 0, 16, 0x18000),
                 (True, 1, 7, 0x1FFFF), (False, 1, 7, 0x00000), (False, 1, 20, -0x06000)]


def load_pending(case, loaded):
    """Writes to the pending set that the model must accept, with
    CAL_REFUSED and ALARM.FAULT read after them. The fault alarm is cleared
    first, because the window override is a refused register write."""
    case.alarm_clear(ALARM_FAULT)
    case.spi_read("ALARM", 0, ALARM_FAULT)
    refused = case.model.counters["cal_refused"]
    for q_not_i, antenna, group, value in loaded:
        case.cal_write(q_not_i, antenna, group, value)
    if case.model.counters["cal_refused"] != refused:
        raise buffer.ModelError("%s: the model refused a write to a released set" % case.name)
    case.counter("CAL_REFUSED", "cal_refused")
    case.spi_read("ALARM", 0, ALARM_FAULT)


def swap(case, active):
    case.cal_commit()
    case.frame_pulse()
    case.spi_read("STATUS", STATUS_CAL_ACTIVE if active else 0,
                  STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE)


def closed_and_read_out(case, number, window, als):
    """A sounding of the ALs given whose window closes and whose outputs and
    report all leave the link before the case goes on."""
    start(case, window=window)
    case.sounding(number, als)
    case.wait_us(math.ceil(window + WINDOW_MARGIN_US - case.since_open[0]))
    case.drain()


def case_calibration_reload_idle(case):
    # Both sets are loaded and swapped in with no sounding open. The second
    # load goes to set 0, which the last sounding latched, after its window
    # has closed and its readout has ended. The sounding after the second
    # swap carries that load, and one after a third swap carries the first.
    settle_alarms(case)
    number = 0x3000
    closed_and_read_out(case, number, 50, range(16))
    load_pending(case, RELOAD_FIRST)
    swap(case, 1)
    load_pending(case, RELOAD_SECOND)
    swap(case, 0)
    case.sounding(number + 1, range(16))
    case.wait_us(60)
    swap(case, 1)
    case.sounding(number + 2, range(16))


def refused_while_in_use(case, q_not_i, antenna, group, value):
    refused = case.model.counters["cal_refused"]
    case.cal_write(q_not_i, antenna, group, value, busy=True)
    if case.model.counters["cal_refused"] != refused + 1:
        raise buffer.ModelError("%s: the model took a write to a set in use" % case.name)
    case.counter("CAL_REFUSED", "cal_refused")
    case.alarm_raised(ALARM_FAULT)


def case_calibration_late_block(case):
    # After the swap set 0 is pending and still latched by the open sounding.
    # A write is refused while its window is open and again after the window
    # has closed while its readout still runs.
    start(case, window=100)
    settle_alarms(case)
    number = 0x3100
    case.sounding(number, range(8))
    swap(case, 1)
    if case.since_open[1] + SPI_US[1] > 100 - WINDOW_MARGIN_US:
        raise Ambiguous("%s: the first refused write may miss the window" % case.name)
    refused_while_in_use(case, False, 0, 2, 0x02000)
    case.wait_us(math.ceil(100 + WINDOW_MARGIN_US - case.since_open[0]))
    readout_end = (case.link_end[case.report_index(number) - 1]
                   - OUTPUT_BUFFER_BLOCKS * OUTPUT_BLOCK_US)
    if readout_end < case.now + SPI_US[1] + WINDOW_MARGIN_US:
        raise Ambiguous("%s: the readout may have ended before the second write" % case.name)
    refused_while_in_use(case, True, 0, 2, 0x02000)
    case.drain()

    # Late blocks of the closed sounding, with other pilots, come between
    # the writes to its released set. Rule 4 discards both, also the one with
    # the first-block flag, so nothing reopens the sounding or holds the set.
    duplicate = case.model.counters["duplicate"]
    load_pending(case, RELOAD_SECOND[:2])
    case.block(number, 0, first=True, pilots=case.pilots.get(number + 7, 0))
    load_pending(case, RELOAD_SECOND[2:4])
    case.block(number, 100, pilots=case.pilots.get(number + 7, 100))
    load_pending(case, RELOAD_SECOND[4:])
    if case.model.counters["duplicate"] != duplicate + 2:
        raise buffer.ModelError("%s: the late blocks were not discarded" % case.name)
    case.counter("CORE_DUPLICATE", "duplicate")
    case.counter("CORE_OPENED", "opened")
    swap(case, 0)

    # The next sounding closes by its window, so AL 100 is read out as well.
    case.sounding(number + 1, range(8))
    case.wait_us(math.ceil(100 + WINDOW_MARGIN_US - case.since_open[0]))


def case_calibration_reload_opening(case):
    # Set 0 is released by the last sounding and loaded in two halves, the
    # first before the next sounding opens and the second while that sounding
    # is in ingest with set 1. Neither the opening nor the hand-over of the
    # readout holds set 0 again. A third sounding after the swap carries both
    # halves.
    settle_alarms(case)
    number = 0x3200
    closed_and_read_out(case, number, 50, range(16))
    swap(case, 1)
    load_pending(case, RELOAD_SECOND[:3])
    start(case, window=300)
    case.sounding(number + 1, range(16))
    load_pending(case, RELOAD_SECOND[3:])
    if case.since_open[1] > 300 - WINDOW_MARGIN_US:
        raise Ambiguous("%s: the second half may miss the ingest" % case.name)
    case.wait_us(math.ceil(300 + WINDOW_MARGIN_US - case.since_open[0]))
    swap(case, 0)
    case.sounding(number + 2, range(16))


def case_rx_reset_mid_update(case):
    start(case, window=50)
    case.sounding(0x0400, range(8))
    case.wait_us(60)
    start(case, window=1000)

    # AL 200 opens the next sounding, and its stale sweep of ALs 0 to 199
    # waits for the readout, so the block FIFO fills behind it.
    case.block(0x0401, 200, first=True, stall=True)
    for al in range(201, 208):
        case.block(0x0401, al, fate="lost")
    case.reset("rx", 2000)

    # The dispatcher has taken AL 200, so the flush waits until it is
    # committed, and the receiver refuses blocks until then. The flush is
    # certainly over once the first sounding has left the output link.
    case.block(0x0401, 208, fate="lost")
    case.wait_output(0x0400, 255)

    for al in range(209, 214):
        case.block(0x0401, al)
    case.spi_read("STATUS", STATUS_LINK_UP, STATUS_LINK_UP)


def case_core_reset_mid_update(case):
    start(case, window=50)
    case.sounding(0x0500, range(8))
    case.wait_us(60)
    start(case, window=600)

    # The updates of ALs 200 to 207 wait until the readout of the first
    # sounding passes them, about 580 us after it opened.
    case.block(0x0501, 200, first=True, fate="uncertain", stall=True)
    for al in range(201, 208):
        case.block(0x0501, al, fate="uncertain", stall=True)
    case.window_override(100)
    case.wait_us(445)
    case.core_reset_in_update(2000)

    # The first block after the reset may meet the block FIFO flush.
    case.block(0x0502, 0, first=True, fate="uncertain")
    case.wait_us(20)
    for al in range(1, 16):
        if al != 9:
            case.block(0x0502, al)
    case.spi_read("CORE_OPENED", 1)
    case.wait_us(100)
    case.al_stats(9)
    case.al_stats(200)


def case_tx_reset_wrapped(case):
    start(case, window=100)
    case.sounding(0x0600, range(64))
    case.wait_us(30)
    case.reset("tx", 2000)
    case.wait_us(120)
    case.sounding(0x0601, range(8))


def case_clock_stop(case):
    number = 0x0700
    for al in range(160):
        case.block(number, al, first=(al == 0))
    case.block(number, 160, cut=20)
    case.clock_stop(2000)
    case.wait_us(SETTLE_US)
    for al in range(161, 256):
        case.block(number, al)
    case.spi_read("RX_RELOCK", 1)
    case.spi_read("STATUS", STATUS_LINK_UP, STATUS_LINK_UP)
    case.counter("CORE_STALE", "stale")


def case_link_down_stale(case):
    start(case, window=2000)
    number = 0x0800
    for al in range(160):
        case.block(number, al, first=(al == 0))
    case.block(number, 160, cut=20)

    # Readout reaches AL 160 about 450 us into the sounding and declares one
    # AL stale per output block, so all are stale long before the clock returns.
    case.clock_stop(700000)
    case.link_down_stale(160, 255)
    case.wait_us(SETTLE_US)
    for al in range(161, 171):
        case.block(number, al)
    case.counter("CORE_DUPLICATE", "duplicate")
    case.sounding(number + 1, range(16))


def case_link_down_in_flight(case):
    start(case, window=1000)
    number = 0x0900
    case.sounding(number, range(21), gap_us=2)

    # The link goes down while AL 21 is still in the block FIFO or an update
    # lane, with readout waiting for it.
    case.block(number, 21)
    case.clock_stop(50000)
    case.wait_us(SETTLE_US)

    # ALs from 22 on may have gone stale while the link was down.
    for al in range(22, 256):
        case.block(number, al, fate="uncertain" if al <= 100 else "good")


def case_overlap_link_loss(case):
    case.sounding(0x0A00, range(10))
    case.wait_us(990)
    for al in range(8):
        case.block(0x0A01, al, first=(al == 0))
    case.clock_stop(400000)
    case.wait_us(SETTLE_US + 500)
    case.sounding(0x0A02, range(8))


def case_reg_reset_config(case):
    case.config("INGEST_WINDOW", 520)
    start(case, doppler_class=0xFFFF)
    case.config("T_SNR", 0x7FF)
    case.sounding(0x0B00, range(8))
    case.reset("reg", 2000)
    case.spi_read("INGEST_WINDOW", buffer.INGEST_WINDOW_RESET)
    case.spi_read("DOPPLER_CLASS", buffer.DOPPLER_CLASS_RESET)
    for al in range(8, 16):
        case.block(0x0B00, al)
    case.wait_us(200)

    # The next sounding closes the first one, whose window of 520 us runs on.
    start(case, window=50)
    case.sounding(0x0B01, range(16))


def case_window_range(case):
    # Writes just inside and just outside each end of the window range. A
    # refused write keeps the last value, and each sounding shows that the
    # core uses that value: its ALs stay open until shortly before the
    # window ends and are stale shortly after.
    settle_alarms(case)
    low, high = buffer.INGEST_WINDOW_MIN, buffer.INGEST_WINDOW_MAX
    number = 0x1500
    refused = 0
    for accepted, outside in ((low, high + 1), (high, low - 1)):
        case.config("INGEST_WINDOW", accepted)
        case.spi_read("INGEST_WINDOW", accepted)
        case.spi_read("ALARM", 0, ALARM_FAULT)
        case.config("INGEST_WINDOW", outside)
        refused += 1
        case.spi_read("INGEST_WINDOW", accepted)
        case.spi_read("CFG_REFUSED", refused)
        case.alarm_raised(ALARM_FAULT)

        case.sounding(number, range(8))
        stale = case.model.counters["stale"]
        case.wait_us(math.ceil(accepted - WINDOW_EDGE_US - case.since_open[1]))
        case.counter("CORE_STALE", "stale")
        case.wait_us(math.ceil(accepted + WINDOW_EDGE_US - case.since_open[0]))
        case.counter("CORE_STALE", "stale")
        if case.model.counters["stale"] != stale + buffer.NUM_ALS - 8:
            raise buffer.ModelError("%s: the window of sounding %04x did not end"
                                    % (case.name, number))
        number += 1
    case.spi_read("CFG_REFUSED", refused)


def case_full_sounding(case):
    case.sounding(0x0C00, range(256))
    case.wait_us(1000 - int(256 * PILOT_BLOCK_US))
    case.sounding(0x0C01, range(16))


def case_full_two_soundings(case):
    case.sounding(0x0D00, range(256))
    case.wait_us(1000 - int(256 * PILOT_BLOCK_US))
    case.sounding(0x0D01, range(256))


def case_full_spread(case):
    # 21 IDLE groups after each block spread a sounding over 498 us.
    for number in (0x0E00, 0x0E01):
        for al in range(256):
            case.block(number, al, first=(al == 0))
            case.idle(21)
        case.wait_us(1000 - int(256 * (PILOT_BLOCK_US + 21 * GROUP_US)))


def paced_sounding(case, number, bursts, pause_us):
    """Bursts of blocks at the raw rate with a pause after each but the last."""
    al = 0
    for index, size in enumerate(bursts):
        for _ in range(size):
            case.block(number, al, first=(al == 0))
            al += 1
        if index < len(bursts) - 1:
            case.wait_us(pause_us)


def held_back_readout(case, number):
    """A whole sounding for the states, then one that stops after 8 blocks,
    so its readout waits for the 600 us window and runs on into the ingest
    of the sounding 1 ms after it."""
    case.sounding(number, range(256))
    case.wait_us(1000 - int(256 * PILOT_BLOCK_US))
    case.sounding(number + 1, range(8))
    case.wait_us(1000 - int(8 * PILOT_BLOCK_US))


def case_full_paced(case):
    # Quarter-sounding bursts at the raw rate with 48 us pauses. The first
    # and second bursts each pass the readout of the held-back sounding, and
    # the third meets the readout of its own sounding after the hand-over.
    # The last sounding follows 1 ms later with the same bursts and its own
    # readout, which no update block can meet.
    case.expect_meetings(2)
    number = 0x1300
    held_back_readout(case, number)
    paced_sounding(case, number + 2, [64] * 4, 48)
    case.wait_us(1000 - 4 * 48 - int(256 * PILOT_BLOCK_US))
    paced_sounding(case, number + 3, [64] * 4, 48)


def case_full_paced_locked(case):
    # After the first meetings at the raw rate, 51 IDLE groups after each of
    # 106 blocks give each lane one block per 549.3 cycles, the held-back
    # readout's time for an AL at the pace of the output link, so every block
    # meets that readout. 106 blocks is the most that the 0.5 ms of a
    # sounding leaves room for.
    case.expect_meetings(2)
    number = 0x1400
    held_back_readout(case, number)
    for al in range(256):
        case.block(number + 2, al, first=(al == 0))
        if 60 <= al < 166:
            case.idle(51)


def case_full_window_max(case):
    # The largest window holds back the readout of a sounding that sends only
    # its first block, and the next sounding follows 1 ms later at the raw
    # rate. The writer takes the readout to end on the link, which is up to
    # 8 blocks later than the interlock releases, so it cannot rule out a
    # wait for the last blocks. A block dropped at a full block FIFO would
    # break the word match.
    case.config("INGEST_WINDOW", buffer.INGEST_WINDOW_MAX)
    number = 0x1600
    case.sounding(number, range(256))
    case.wait_us(1000 - int(256 * PILOT_BLOCK_US))
    case.block(number + 1, 0, first=True)
    case.wait_us(1000 - int(PILOT_BLOCK_US))
    for al in range(256):
        case.block(number + 2, al, first=(al == 0), stall=True)


def settle_alarms(case):
    """The link alarm is set at power-up. Clear every alarm once the link is up."""
    case.alarm_clear()
    case.alarm_read(0)
    case.alarm_pins(0)


def case_deadline_alarm(case):
    start(case, window=500)
    settle_alarms(case)
    number = 0x0E00
    case.sounding(number, range(8))
    last_pilot = case.now
    case.lane_read(0, number, 6)
    case.lane_read(1, number, 7)
    case.sounding_read(number, number)

    # ALs 8 to 255 go stale when the window ends, so AL 255 leaves more than
    # 1 ms after the last accepted block.
    case.wait_us(500)
    case.drain()
    late = case.link_end[case.report_index(number) - 1] - last_pilot - DEADLINE_US
    if late < 50.0:
        raise Ambiguous("%s: the deadline miss is not certain" % case.name)
    case.spi_read("CORE_DEADLINE", 1)
    case.alarm_raised(ALARM_DEADLINE)
    case.spi_read("TX_SENT", len(case.model.outputs))
    case.spi_read("CORE_LOST", 0)

    start(case, window=50)
    case.sounding(number + 1, range(4))
    case.lane_read(0, number + 1, 2)
    case.lane_read(1, number + 1, 3)
    case.sounding_read(number + 1, number + 1)


def case_fault_alarms(case):
    start(case, window=50)
    settle_alarms(case)

    # Refused by the port while the core is held in reset, so not counted.
    # A core reset restarts the relock of the pilot link, which sets the link
    # alarm once the core is out of reset.
    case.hold_core_reset(CTRL_CORE_RESET)
    case.spi_write("CAL_I", 0x08000, offset=3)
    case.alarm_raised(ALARM_FAULT)
    case.spi_write("CTRL", 0)
    case.wait_us(10)
    case.spi_read("CAL_REFUSED", 0)
    settle_alarms(case)

    # Commit refused in the write that also sets CORE_RESET
    case.hold_core_reset(CTRL_CORE_RESET | CTRL_CAL_COMMIT)
    case.alarm_raised(ALARM_FAULT)
    case.spi_write("CTRL", 0)
    case.wait_us(10)
    case.spi_read("STATUS", 0, STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE)
    settle_alarms(case)

    # Refused by the calibration store while a commit is pending
    case.cal_commit()
    case.cal_write(False, 2, 2, 0x04000)
    case.counter("CAL_REFUSED", "cal_refused")
    case.alarm_raised(ALARM_FAULT)
    case.frame_pulse()

    # AL 208 finds the block FIFO full behind the stale sweep of the next
    # sounding and is dropped.
    number = 0x0F00
    case.sounding(number, range(8))
    case.wait_us(60)
    start(case, window=1000)
    case.block(number + 1, 200, first=True, stall=True)
    for al in range(201, 208):
        case.block(number + 1, al, stall=True)
    case.block(number + 1, 208, fate="lost")
    case.spi_read("RX_DROP", 1)
    case.alarm_raised(ALARM_FAULT)
    case.wait_output(number, 255)
    for al in range(209, 214):
        case.block(number + 1, al)

    # The overrun is forced with the output buffer empty, once the window
    # has resolved the rest of the sounding and every block has left.
    case.wait_us(math.ceil(1000 + WINDOW_MARGIN_US - case.since_open[0]))
    case.drain()

    # The overrun stays flagged until a core reset clears it.
    case.overrun()
    case.wait_us(5)
    case.spi_read("STATUS", STATUS_OB_OVERRUN, STATUS_OB_OVERRUN)
    case.alarm_read(ALARM_FAULT)
    case.alarm_pins(ALARM_FAULT)
    case.alarm_clear(ALARM_FAULT)
    case.wait_us(5)
    case.alarm_read(ALARM_FAULT)
    case.reset("core", 2000)
    case.wait_us(10)
    case.spi_read("STATUS", 0, STATUS_OB_OVERRUN)
    settle_alarms(case)


def case_link_alarms(case):
    # The first sounding keeps readout busy while the link goes down, so the
    # link-down rule never finds readout waiting at an AL of the second.
    start(case, window=50)
    case.sounding(0x1000, range(16))
    case.wait_us(100)
    start(case, window=1000)
    settle_alarms(case)
    number = 0x1001
    for al in range(16):
        corrupt = 40 if al == 3 else None
        cut = 20 if al == 8 else None
        case.block(number, al, first=(al == 0), corrupt=corrupt, cut=cut)
        # The CRC state stays bad until the next block passes.
        if al == 4:
            case.wait_us(30)
            case.spi_read("RX_CRC_ERR", 1)
            case.alarm_raised(ALARM_LINK)
        if al == 8:
            case.wait_us(30)
            case.spi_read("RX_FRAME_ERR", 1)
            case.alarm_raised(ALARM_LINK)
        if al == 12:
            case.clock_stop(2000)
            case.wait_us(30)
            case.alarm_raised(ALARM_LINK)
    case.lane_read(1, number, 15)
    case.lane_read(0, number, 14)


def case_rx_reset_idle_cut(case):
    start(case, window=50)
    number = 0x1100
    case.sounding(number, range(8))
    case.wait_us(60)

    # The window has resolved the sounding, so readout runs while the link
    # is down and waits at no AL.
    case.reset("rx", 2000)
    case.wait_us(SETTLE_US)
    settle_alarms(case)

    # The front end cuts an IDLE group, so the receiver realigns on the
    # groups that follow.
    case.cut_idle(5)
    case.idle(40)
    case.alarm_read(ALARM_LINK)
    case.alarm_pins(ALARM_LINK)
    case.drain()
    case.sounding(number + 1, range(8))
    case.wait_us(5)
    case.spi_read("RX_GOOD", 8)
    case.spi_read("STATUS", STATUS_LINK_UP, STATUS_LINK_UP)
    case.lane_read(1, number + 1, 7)


def case_board_reset_mid_traffic(case):
    start(case, window=100)
    number = 0x1200
    case.sounding(number, range(64))

    # Readout is running and blocks keep arriving. The block after the reset
    # starts in the first receive cycle, before the link has aligned.
    case.board_reset(2000)
    case.block(number, 64, fate="lost")
    case.wait_us(SETTLE_US)
    case.spi_read("CORE_OPENED", 0)
    start(case, window=50)
    case.sounding(number + 1, range(8))
    case.counter("CORE_OPENED", "opened")
    case.lane_read(0, number + 1, 6)
    case.lane_read(1, number + 1, 7)
    case.sounding_read(number + 1, number + 1)


def case_tx_reset_block_waiting(case):
    # The transmit reset falls in the middle of the ingest. Readout runs
    # ahead of the link, so resolved ALs wait for an output slot when the
    # output buffer takes writes again.
    number = 0x1300
    case.sounding(number, range(96))
    case.reset("tx", 2000)
    for al in range(96, 256):
        case.block(number, al)


# QUALITY REPORT CASES
# With the output buffer full, AL 255 is handed out 8 blocks (22.0 us) before
# the report starts on the link, the report has a slot 2.7 us later, is
# written from about 16.5 us to 14 us before it starts and then waits in the
# buffer. The stimulus has no handle on those states, so a reset is aimed at
# one from the link estimate, and the expected blocks allow every outcome.
REPORT_WAITS_US = 20.6                  # before the report starts on the link
REPORT_WRITTEN_US = 15.2
REPORT_COMMITTED_US = 7.0


def report_start(case, number):
    """Estimated start of a sounding's report on the output link."""
    return case.link_end[case.report_index(number) - 1]


def reset_at(case, domain, time):
    """A reset whose asserting write ends at the time given when the SPI
    frame takes its shortest time."""
    case.wait_us(int(time - SPI_US[0] - case.now))
    case.reset(domain, 2000)


def overlapped_soundings(case, number):
    """Two short soundings, the second taken in while the first is read out,
    and the first 6 blocks of a third. The third opens when the readout of
    the first passes AL 255, while its report waits or is written, so it
    binds the third report set. Its blocks wait at the interlock until the
    readout of the second passes them."""
    start(case, window=50)
    case.sounding(number, range(8))
    case.wait_us(100)
    case.sounding(number + 1, range(8))
    start(case, window=200)
    case.wait_us(int(report_start(case, number) - 40 - case.now))
    for al in range(6):
        case.block(number + 2, al, first=(al == 0), stall=True)


def case_report_three_sets(case):
    number = 0x1500
    overlapped_soundings(case, number)
    case.wait_output(number + 1, 16)
    for al in range(6, 16):
        case.block(number + 2, al)
    case.wait_us(250)


def case_report_core_reset(case):
    # The core reset falls while the report of the first sounding waits in
    # the output buffer and the second is read out. The blocks of the third
    # that reached the core are lost with the second's readout, and the
    # third reopens with AL 24 and reports only ALs 24 to 39.
    number = 0x1600
    overlapped_soundings(case, number)
    reset_at(case, "core", report_start(case, number) - REPORT_COMMITTED_US)
    case.wait_us(20)
    for al in range(24, 40):
        case.block(number + 2, al)
    case.wait_us(250)


def tx_reset_and_three_soundings(case, number, before_start, first_lost=False):
    """A transmit reset aimed at a report state, then three short soundings,
    the last of which binds the set that the dropped report held."""
    start(case, window=50)
    case.sounding(number, range(8))
    case.wait_us(60)
    reset_at(case, "tx", report_start(case, number) - before_start)
    case.wait_us(60)
    case.sounding(number + 1, range(8))
    case.wait_us(100)
    case.sounding(number + 2, range(8))
    case.wait_us(60)
    case.wait_output(number + 2, 12)
    if first_lost:
        # The first block fails its CRC, so AL 1 opens the sounding.
        case.block(number + 3, 0, first=True, corrupt=40)
        case.wait_us(SETTLE_US)
        for al in range(1, 8):
            case.block(number + 3, al)
    else:
        case.sounding(number + 3, range(8))
    case.wait_us(60)


def case_report_tx_reset_writing(case):
    tx_reset_and_three_soundings(case, 0x1700, REPORT_WRITTEN_US)


def case_report_tx_reset_waiting(case):
    tx_reset_and_three_soundings(case, 0x1800, REPORT_WAITS_US, first_lost=True)


def tx_reset_and_three_paced_soundings(case, number, before_start, first_lost=False):
    """The transmit reset of tx_reset_and_three_soundings, with the four
    soundings 1 ms apart as the specification paces them, so the latency of
    every sounding is judged against its 1 ms. The fourth binds the set that
    the dropped report held."""
    start(case, window=50)
    first = case.now
    case.sounding(number, range(8))
    case.wait_us(60)
    reset_at(case, "tx", report_start(case, number) - before_start)
    for step in range(1, 4):
        case.wait_us(math.ceil(first + 1000 * step - case.now))
        if step == 3 and first_lost:
            # The first block fails its CRC, so AL 1 opens the sounding.
            case.block(number + step, 0, first=True, corrupt=40)
            case.wait_us(SETTLE_US)
            for al in range(1, 8):
                case.block(number + step, al)
        else:
            case.sounding(number + step, range(8))
    case.wait_us(60)


def case_report_tx_reset_writing_paced(case):
    tx_reset_and_three_paced_soundings(case, 0x1D00, REPORT_WRITTEN_US)


def case_report_tx_reset_waiting_paced(case):
    tx_reset_and_three_paced_soundings(case, 0x1E00, REPORT_WAITS_US, first_lost=True)


def case_report_reset_sweep(case):
    # The first sounding leaves sums in set 0. The blocks after the core
    # reset reach the core while the sets are cleared, and the first two may
    # be cut by the relock that the reset starts.
    number = 0x1900
    case.sounding(number, range(8))
    start(case, window=50)
    case.reset("core", 2000)
    case.block(number + 1, 0, first=True, fate="uncertain")
    case.block(number + 1, 1, fate="uncertain")
    for al in range(2, 16):
        case.block(number + 1, al)
    case.wait_us(60)


def case_report_link_loss(case):
    # Layer 5 has no block, the clock stop cuts AL 64 and the window closes
    # the sounding after AL 127.
    number = 0x1A00
    start(case, window=300)
    for al in range(64):
        if al % 8 != 5:
            case.block(number, al, first=(al == 0))
    case.block(number, 64, cut=20)
    case.clock_stop(2000)
    case.wait_us(SETTLE_US)
    for al in range(65, 128):
        if al % 8 != 5:
            case.block(number, al)
    case.wait_us(150)


FULL_SCALE = tuple([-0x8000] * 256)
ALTERNATING = tuple(0x7FFF if tone % 2 == 0 else -0x8000 for tone in range(256))


def case_report_full_scale(case):
    # Layer 0 reaches the largest pilot power exactly and layer 1, whose
    # states alternate between the two rails, saturates every d2.
    number = 0x1B00
    start(case, window=200)
    for antenna in range(32):
        case.block(number, 8 * antenna, first=(antenna == 0), pilots=(FULL_SCALE, FULL_SCALE))
        case.block(number, 8 * antenna + 1, pilots=(ALTERNATING, ALTERNATING))
    case.wait_us(150)


# REPORT STATE CASES
# Each reset is held until the report enters its state, so these estimates
# only set when the held write starts. With the output buffer full, AL 255
# is handed out 8 blocks before the report starts on the link, the writer
# starts about 16.5 us before it and the report is committed about 14 us
# before it, when its set is freed and cleared.
REPORT_ENTRY_US = {"due": -22.0, "writing": -16.5, "clearing": -14.0, "committed": -12.5,
                   "sending": 0.0}


def report_state_reset(case, number, state, domain, following):
    """One short sounding, a reset held until its report is in the state
    given, and soundings 1 ms apart after it."""
    case.check_sets = True
    start(case, window=50)
    first = case.now
    case.sounding(number, range(8))
    case.wait_us(60)
    case.reset_at(state, domain, report_start(case, number) + REPORT_ENTRY_US[state])
    for step in range(1, following + 1):
        case.wait_us(math.ceil(first + 1000 * step - case.now))
        case.sounding(number + step, range(8))
    case.wait_us(60)


def report_state_filling(case, number, domain):
    """A reset while a sounding is in ingest with its set bound. After a core
    reset AL 8 reopens the sounding with a fresh set, after a transmit reset
    its report still covers all 16 blocks. Before a core reset the first 8
    output blocks leave the link, so that none of them is optional beside the
    blocks of the reopened sounding with the same header."""
    case.check_sets = True
    start(case, window=300)
    case.sounding(number, range(8))
    if domain == "core":
        case.drain()
    case.reset_at("filling", domain, case.now)
    case.wait_us(20)
    for al in range(8, 16):
        case.block(number, al)
    case.wait_us(math.ceil(300 + WINDOW_MARGIN_US - case.since_open[0]))


def case_report_state_core_filling(case):
    report_state_filling(case, 0x2000, "core")


def case_report_state_core_due(case):
    report_state_reset(case, 0x2100, "due", "core", 1)


def case_report_state_core_writing(case):
    report_state_reset(case, 0x2200, "writing", "core", 1)


def case_report_state_core_committed(case):
    report_state_reset(case, 0x2300, "committed", "core", 1)


def case_report_state_core_clearing(case):
    report_state_reset(case, 0x2400, "clearing", "core", 1)


def case_report_state_core_sending(case):
    report_state_reset(case, 0x2500, "sending", "core", 1)


def case_report_state_tx_filling(case):
    report_state_filling(case, 0x2600, "tx")


# The report dropped at a due or writing state frees its set, which the third
# sounding after it binds again.
def case_report_state_tx_due(case):
    report_state_reset(case, 0x2700, "due", "tx", 3)


def case_report_state_tx_writing(case):
    report_state_reset(case, 0x2800, "writing", "tx", 3)


def case_report_state_tx_committed(case):
    report_state_reset(case, 0x2900, "committed", "tx", 1)


def case_report_state_tx_clearing(case):
    report_state_reset(case, 0x2A00, "clearing", "tx", 1)


def case_report_state_tx_sending(case):
    report_state_reset(case, 0x2B00, "sending", "tx", 1)


def case_report_rx_reg_reset(case):
    # A register reset while the first report waits in the output buffer,
    # then a receive reset in the middle of the second sounding with a block
    # in the first receive cycle after it.
    number = 0x1C00
    start(case, window=50)
    case.sounding(number, range(8))
    case.wait_us(60)
    reset_at(case, "reg", report_start(case, number) - REPORT_COMMITTED_US)
    start(case, window=300)
    case.sounding(number + 1, range(16))
    case.reset("rx", 2000)
    case.block(number + 1, 16, fate="lost")
    case.wait_us(SETTLE_US)

    # The readout waits at AL 16 while the receiver realigns, so the link-down
    # rule may declare the next ALs stale before their blocks arrive.
    for al in range(17, 24):
        case.block(number + 1, al, fate="uncertain" if al <= 21 else "good")
    case.wait_us(200)


# OLD WORDS AFTER A RESET
# Each reset meets data words in flight, and the words, records, sums and
# registers after it must show nothing of them. A core reset restarts the
# relock of the pilot link, so the blocks after it wait until the link is up.
STATS_MEASURED = 1 << 31


def case_core_reset_mid_readout(case):
    # The reset falls when the readout has handed out about AL 50 of 64 ALs
    # with states, so both readout lanes are inside a block and the output
    # buffer is full.
    # The next sounding opens with AL 1, so after the reset lane 0 first
    # sends AL 0 without an estimate and then AL 2, and lane 1 sends AL 1.
    start(case, window=100)
    number = 0x3300
    case.sounding(number, range(64))
    case.wait_us(30)
    case.reset("core", 2000)
    case.wait_us(SETTLE_US)
    case.spi_read("STATUS", STATUS_LINK_UP, STATUS_LINK_UP | STATUS_INGEST_VALID)
    case.spi_read("SOUNDING", 0)
    case.spi_read("AL_STATS", 0, STATS_MEASURED, offset=20)

    case.sounding(number + 1, range(1, 16))
    case.al_stats(1)
    case.al_stats(2)
    case.spi_read("AL_STATS", 0, STATS_MEASURED, offset=20)
    case.counter("CORE_OPENED", "opened")
    case.counter("CORE_COMMITTED", "committed")
    case.counter("CORE_STALE", "stale")
    case.sounding_read(number + 1, number + 1)


def case_core_reset_mid_statistics(case):
    # The stalled updates of core_reset_mid_update put the reset inside a
    # block, with the statistics unit of that lane half way through its sums.
    # AL 0 and AL 1 after the reset are the first block of each lane, and
    # their lane sums, records and report entries come from their own tones.
    # AL 5 was measured before the reset only.
    start(case, window=50)
    number = 0x3400
    case.sounding(number, range(8))
    case.wait_us(60)
    start(case, window=600)
    case.block(number + 1, 200, first=True, fate="uncertain", stall=True)
    for al in range(201, 208):
        case.block(number + 1, al, fate="uncertain", stall=True)
    case.window_override(100)
    case.wait_us(445)
    case.core_reset_in_update(2000)
    case.wait_us(SETTLE_US)

    start(case, window=500)
    case.block(number + 2, 0, first=True)
    case.block(number + 2, 1)
    case.lane_read(0, number + 2, 0)
    case.lane_read(1, number + 2, 1)
    case.al_stats(0)
    case.al_stats(1)
    case.spi_read("AL_STATS", 0, STATS_MEASURED, offset=5)
    for al in range(2, 16):
        if al != 5:
            case.block(number + 2, al)
    case.counter("CORE_COMMITTED", "committed")
    case.lane_read(0, number + 2, 14)
    case.lane_read(1, number + 2, 15)
    case.wait_us(math.ceil(500 + WINDOW_MARGIN_US - case.since_open[0]))


def case_calibration_reset_pending(case):
    # Set 1 is loaded and swapped in, then set 0 is loaded and its commit
    # requested before a sounding opens with set 1. The core reset in the
    # readout of that sounding drops the commit and makes set 0 active, so
    # the frame pulse in the first core cycle after it swaps nothing. The
    # next sounding uses the loaded set 0, and one after a later swap set 1.
    start(case, window=100)
    settle_alarms(case)
    number = 0x3500
    load_pending(case, RELOAD_FIRST)
    swap(case, 1)
    load_pending(case, RELOAD_SECOND)
    case.cal_commit()
    case.spi_read("STATUS", STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE,
                  STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE)
    case.sounding(number, range(64))
    case.wait_us(30)
    case.reset("core", 2000)
    case.spi_read("STATUS", 0, STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE)
    case.wait_us(SETTLE_US)

    case.sounding(number + 1, range(16))
    case.frame_pulse()
    case.spi_read("STATUS", 0, STATUS_COMMIT_PENDING | STATUS_CAL_ACTIVE)
    case.counter("CAL_REFUSED", "cal_refused")
    case.wait_us(math.ceil(100 + WINDOW_MARGIN_US - case.since_open[0]))
    swap(case, 1)
    case.wait_us(math.ceil(1000 - case.since_open[0]))
    case.sounding(number + 2, range(16))


# Written values differ from the reset values in every field, and the
# thresholds put every block of the sounding that latches them in set 4.
CONFIG_WRITTEN = [("DOPPLER_CLASS", 0xAAAA), ("T_SNR", 0x400), ("T_DS0", 0x3FF),
                  ("T_DS1", 0x3FF), ("T_WIDE", 0x3FF),
                  ("RHO_0", 0x1F000), ("RHO_1", 0x1E000), ("RHO_2", 0x1C000), ("RHO_3", 0x00100),
                  ("G_0", 0x08000), ("G_1", 0x0C000), ("G_2", 0x10000), ("G_3", 0x1F000),
                  ("G_0_1", 0x09000), ("G_0_2", 0x0A000), ("G_0_3", 0x0B000),
                  ("G_1_1", 0x0D000), ("G_1_2", 0x0E000), ("G_1_3", 0x0F000),
                  ("G_2_1", 0x11000), ("G_2_2", 0x12000), ("G_2_3", 0x13000)]


def config_readback(case, values):
    """Read every configuration register against the field values given."""
    for register in [name for name, _ in CONFIG_WRITTEN] + ["INGEST_WINDOW"]:
        field = CONFIG_REGISTERS.get(register, register.lower().replace("_", "", 1))
        value = values[field]
        if field.startswith("t_"):
            value &= 0x7FF
        case.spi_read(register, value)


def case_reg_reset_readback(case):
    # A register reset while a sounding that latched a written configuration
    # is open, with the lane sum copies taken, the fault alarm set and one
    # alarm masked. After it every configuration register reads its reset
    # value, the alarms, the mask and CFG_REFUSED read 0 and the sum
    # registers read 0 without a new LANEp_BLOCK read. The open sounding
    # keeps what it latched, and the next one updates the same ALs with the
    # reset configuration, which the port has sent to the core again.
    settle_alarms(case)
    start(case, window=50)
    number = 0x3600
    case.sounding(number, range(16))
    for register, value in CONFIG_WRITTEN:
        case.config(register, value)
    case.config("INGEST_WINDOW", 520)
    written = dict(case.model.config, ingest_window=520)
    config_readback(case, written)
    case.spi_write("ALARM_MASK", ALARM_DEADLINE)

    start(case, window=620)
    case.wait_us(math.ceil(1000 - case.since_open[0]))
    case.sounding(number + 1, range(8))
    case.lane_read(0, number + 1, 6)
    case.lane_read(1, number + 1, 7)
    case.spi_read("INGEST_WINDOW", 620)
    case.spi_read("CFG_REFUSED", case.model.counters["cfg_refused"])
    case.alarm_read(ALARM_FAULT)
    case.alarm_pins(ALARM_FAULT)
    case.reset("reg", 2000)
    for al in range(8, 16):
        case.block(number + 1, al)

    config_readback(case, dict(buffer.reset_config()))
    case.spi_read("ALARM_MASK", 0)
    case.alarm_read(0)
    case.alarm_pins(0)
    case.spi_read("CFG_REFUSED", 0)
    for lane in range(2):
        for offset in range(1, 7):
            case.spi_read("LANE", 0, offset=8 * lane + offset)

    start(case, window=50)
    case.wait_us(math.ceil(1000 - case.since_open[0]))
    case.sounding(number + 2, range(16))
    case.lane_read(0, number + 2, 14)
    case.lane_read(1, number + 2, 15)


# CASES FROM THE PINS
# A CRC error leaves the link reported down until the next block passes, so
# the readout waits at the next AL while that block is on the wire. Each AL
# before the error is followed by 8 to 11 us of IDLE groups, so the readout
# has handed it out and waits at the next AL when the error comes.
def case_crc_error_next_block(case):
    start(case, window=200)
    number = 0x3700
    bad = case.random.randint(2, 12)
    for al in range(bad):
        case.block(number, al, first=(al == 0))
        case.idle(case.random.randint(300, 400))
    case.block(number, bad, corrupt=40)
    for al in range(bad + 1, bad + 8):
        case.block(number, al)
    case.spi_read("RX_CRC_ERR", 1)
    case.counter("CORE_DUPLICATE", "duplicate")
    case.wait_us(math.ceil(200 + WINDOW_MARGIN_US - case.since_open[0]))
    case.counter("CORE_STALE", "stale")
    case.counter("CORE_COMMITTED", "committed")
    case.counter("CORE_DUPLICATE", "duplicate")


def deadline_margin(case, number, start):
    """How far AL 255 of a sounding is estimated to leave beyond 1 ms after
    the time given."""
    index = max(i for i, block in enumerate(case.model.outputs)
                if (block.number, block.al) == (number, buffer.NUM_ALS - 1))
    return case.link_end[index] - start - DEADLINE_US


# The first sounding has one block and its window of 650 us resolves the
# rest, so its AL 255 leaves late. The second opens 1 ms after it, and its
# AL 255 block skips the rest of its ALs, whose resolutions wait at the
# interlock for the first readout. That block is held in the dispatcher for
# about 300 us after the core took it, and its watch runs from the take.
def case_deadline_late_take(case):
    settle_alarms(case)
    case.config("INGEST_WINDOW", 650)
    number = 0x3800
    first = case.now
    case.block(number, 0, first=True)
    case.wait_us(math.ceil(first + case.random.randint(1000, 1010) - case.now))
    for al in range(case.random.randint(2, 6)):
        case.block(number + 1, al, first=(al == 0))
    case.block(number + 1, 255, stall=True)
    taken = case.now
    for sounding, start_time in ((number, first), (number + 1, taken)):
        if deadline_margin(case, sounding, start_time) < 20.0:
            raise Ambiguous("%s: the deadline miss of %04x is not certain" % (case.name, sounding))

    case.wait_output(number, 255)
    case.spi_read("CORE_DEADLINE", 1)
    case.alarm_raised(ALARM_DEADLINE)
    case.drain()
    case.spi_read("CORE_DEADLINE", 2)
    case.alarm_raised(ALARM_DEADLINE)


# The transmit reset comes while the sounding's blocks are on the output
# link and lasts until about 1.2 ms after its first block, so its AL 255
# leaves late. The reset cancels the watch of the sounding, which started
# when the core took AL 255 from the block FIFO.
def case_deadline_tx_reset(case):
    settle_alarms(case)
    number = 0x3900
    first = case.now
    for al in range(case.random.randint(8, 30)):
        case.block(number, al, first=(al == 0))
    case.block(number, 255)
    taken = case.now
    asserted = first + case.random.randint(500, 650)
    released = first + case.random.randint(1100, 1200)
    case.wait_us(math.floor(asserted - SPI_FRAME_US - case.now))
    case.tx_reset_held(int(1000 * (released - asserted - SPI_FRAME_US)))
    if deadline_margin(case, number, taken) < 20.0:
        raise Ambiguous("%s: AL 255 may leave within 1 ms" % case.name)
    case.drain()
    case.spi_read("CORE_DEADLINE", 0)
    case.alarm_read(0)
    case.alarm_pins(0)


# The receive reset ends while the core is still held, so the relock after
# the core reset is the first alignment since the receive reset and
# RX_RELOCK stays. The link alarm must come from the core snapshot, which
# is at most 1 us old.
def case_core_reset_rx_reset_link_alarm(case):
    settle_alarms(case)
    case.hold_core_reset(CTRL_CORE_RESET)
    case.wait_us(case.random.randint(0, 25))
    case.hold_rx_reset(CTRL_CORE_RESET | CTRL_RX_RESET)
    case.wait_us(case.random.randint(0, 25))
    case.spi_write("CTRL", CTRL_CORE_RESET)
    case.wait_us(case.random.randint(0, 25))
    case.spi_write("CTRL", 0)
    case.alarm_pins_after_core_reset(CORE_SNAPSHOT_NS, ALARM_LINK)
    case.alarm_raised(ALARM_LINK)


# Each reset stops the output link in the last group of its block, once in
# an output block and once in the report, so neither leaves whole.
def case_tx_reset_last_group(case):
    number = 0x3A00
    case.sounding(number, range(256))
    case.reset_in_block(case.random.randint(400, 30000), number, case.random.randint(150, 230),
                        16 * OUTPUT_GROUPS - CUT_BEFORE_END_BITS - CUT_LEAD_BITS)
    case.reset_in_block(11600, number, None, 16 * REPORT_GROUPS - CUT_BEFORE_END_BITS - CUT_LEAD_BITS)
    case.lost_read()
    case.sent_read()


CASES = {
    "smoke": (case_smoke, 1),
    "crc_error": (case_crc_error, 2),
    "cut_block": (case_cut_block, 3),
    "duplicate": (case_duplicate, 4),
    "older": (case_older, 5),
    "first_after_reset_equal_number": (case_first_after_reset_equal_number, 6),
    "front_end_restart": (case_front_end_restart, 7),
    "calibration_commit": (case_calibration_commit, 8),
    "calibration_reload_idle": (case_calibration_reload_idle, 49),
    "calibration_late_block": (case_calibration_late_block, 50),
    "calibration_reload_opening": (case_calibration_reload_opening, 51),
    "rx_reset_mid_update": (case_rx_reset_mid_update, 9),
    "core_reset_mid_update": (case_core_reset_mid_update, 10),
    "tx_reset_wrapped": (case_tx_reset_wrapped, 11),
    "clock_stop": (case_clock_stop, 12),
    "link_down_stale": (case_link_down_stale, 13),
    "link_down_in_flight": (case_link_down_in_flight, 14),
    "overlap_link_loss": (case_overlap_link_loss, 15),
    "reg_reset_config": (case_reg_reset_config, 16),
    "full_sounding": (case_full_sounding, 17),
    "full_two_soundings": (case_full_two_soundings, 18),
    "full_spread": (case_full_spread, 19),
    "deadline_alarm": (case_deadline_alarm, 20),
    "fault_alarms": (case_fault_alarms, 21),
    "link_alarms": (case_link_alarms, 22),
    "rx_reset_idle_cut": (case_rx_reset_idle_cut, 23),
    "board_reset_mid_traffic": (case_board_reset_mid_traffic, 24),
    "tx_reset_block_waiting": (case_tx_reset_block_waiting, 25),
    "window_range": (case_window_range, 27),
    "full_paced": (case_full_paced, 25),
    "full_paced_locked": (case_full_paced_locked, 26),
    "report_three_sets": (case_report_three_sets, 27),
    "report_core_reset": (case_report_core_reset, 28),
    "report_tx_reset_writing": (case_report_tx_reset_writing, 29),
    "report_tx_reset_waiting": (case_report_tx_reset_waiting, 30),
    "report_reset_sweep": (case_report_reset_sweep, 31),
    "report_link_loss": (case_report_link_loss, 32),
    "report_full_scale": (case_report_full_scale, 33),
    "report_rx_reg_reset": (case_report_rx_reg_reset, 34),
    "full_window_max": (case_full_window_max, 28),
    "report_tx_reset_writing_paced": (case_report_tx_reset_writing_paced, 35),
    "report_tx_reset_waiting_paced": (case_report_tx_reset_waiting_paced, 36),
    "report_state_core_filling": (case_report_state_core_filling, 37),
    "report_state_core_due": (case_report_state_core_due, 38),
    "report_state_core_writing": (case_report_state_core_writing, 39),
    "report_state_core_committed": (case_report_state_core_committed, 40),
    "report_state_core_clearing": (case_report_state_core_clearing, 41),
    "report_state_core_sending": (case_report_state_core_sending, 42),
    "report_state_tx_filling": (case_report_state_tx_filling, 43),
    "report_state_tx_due": (case_report_state_tx_due, 44),
    "report_state_tx_writing": (case_report_state_tx_writing, 45),
    "report_state_tx_committed": (case_report_state_tx_committed, 46),
    "report_state_tx_clearing": (case_report_state_tx_clearing, 47),
    "report_state_tx_sending": (case_report_state_tx_sending, 48),
    "core_reset_mid_readout": (case_core_reset_mid_readout, 52),
    "core_reset_mid_statistics": (case_core_reset_mid_statistics, 53),
    "calibration_reset_pending": (case_calibration_reset_pending, 54),
    "reg_reset_readback": (case_reg_reset_readback, 55),
    "crc_error_next_block": (case_crc_error_next_block, 56),
    "deadline_late_take": (case_deadline_late_take, 57),
    "deadline_tx_reset": (case_deadline_tx_reset, 58),
    "core_reset_rx_reset_link_alarm": (case_core_reset_rx_reset_link_alarm, 59),
    "tx_reset_last_group": (case_tx_reset_last_group, 60),
}
FULL_CASES = ("full_sounding", "full_two_soundings", "full_spread", "full_paced", "full_paced_locked",
              "full_window_max")


def build(name):
    global COEFFS
    if COEFFS is None:
        COEFFS = buffer.tables.interp_coeffs()
    function, seed = CASES[name]
    case = Case(name, seed)
    function(case)
    return case.finish()


def write_case(name, directory):
    stimulus, expected = build(name)
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    for filename, text in (("stimulus.txt", stimulus), ("expected.txt", expected)):
        with open(os.path.join(path, filename), "w") as handle:
            handle.write(text)


def same_file(a, b):
    if not os.path.isfile(a) or not os.path.isfile(b):
        return False
    with open(a, "rb") as first, open(b, "rb") as second:
        return first.read() == second.read()


def check(names):
    failed = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            write_case(name, scratch)
            for filename in ("stimulus.txt", "expected.txt"):
                if not same_file(os.path.join(scratch, name, filename),
                                 os.path.join(CASES_DIR, name, filename)):
                    failed.append(os.path.join(name, filename))
    for path in failed:
        print("differs: tests/cases/%s" % path)
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases.")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="write or check only this case")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed cases instead of writing")
    parser.add_argument("--no-full", action="store_true",
                        help="leave out the full-length cases")
    args = parser.parse_args()

    names = args.case or [n for n in CASES if not (args.no_full and n in FULL_CASES)]
    if args.check:
        if not check(names):
            sys.exit(1)
        print("%d cases match" % len(names))
        return
    for name in names:
        write_case(name, CASES_DIR)
        print("wrote tests/cases/%s" % name)


if __name__ == "__main__":
    main()
