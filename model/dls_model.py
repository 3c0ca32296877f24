# ----------------------------------------------------------------------------
# dls_model.py
# Bit-exact reference model of the Enfield-DLS scheduler
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

UES           = 256
SUBBANDS      = 18
PASSES        = 4
QUEUE_DEPTH   = 64
CQI_VALUES    = 16
LAST_SUBBAND  = SUBBANDS - 1

MASK16        = 0xFFFF
MASK24        = 0xFFFFFF
MASK32        = 0xFFFFFFFF

RECORD_REPORT = 1
RECORD_RTX    = 2

KIND_NEW      = 0
KIND_RTX      = 1
KIND_END      = 2

REG_ID              = 0x00
REG_COMMIT          = 0x01
REG_STATUS          = 0x02
REG_SLOTS           = 0x03
REG_OVERRUNS        = 0x04
REG_RTX_DROPS       = 0x05
REG_DECISION_CYCLES = 0x06
REG_RTX_LEVEL       = 0x07
REG_AVG_SHIFT       = 0x09
REG_ALERT           = 0x0C
REG_RATE            = 0x10

ID_VALUE      = 0xD15C

SHIFT_RESET   = 6
SHIFT_MIN     = 4
SHIFT_MAX     = 10

RECIP = [((1 << 22) - 1) // (64 + index) for index in range(64)]


# ----------------------------------------------------------------------------
# Metric
# ----------------------------------------------------------------------------

def reciprocal(word):
    """Return (Er, M, w) of a throughput word."""
    throughput = (word & MASK32) or 1
    lead = throughput.bit_length() - 1
    index = ((throughput << (31 - lead)) >> 25) & 0x3F
    return 31 - lead, RECIP[index], (word >> 32) & 0xF


def normalize_rate(rate):
    """Return (R, z) of a non-zero 16-bit rate."""
    shift = 16 - rate.bit_length()
    return rate << shift, shift


def metric(word, rate):
    """29-bit metric of a UE with throughput word `word` at rate `rate`."""
    exponent_r, mantissa_r, weight = reciprocal(word)
    normal_rate, shift = normalize_rate(rate)
    product = mantissa_r * normal_rate
    top = product >> 31
    if top:
        mantissa = (product >> 8) & MASK24
    else:
        mantissa = (product >> 7) & MASK24
    exponent = min(31, max(0, exponent_r + weight + top - shift))
    return (exponent << 24) | mantissa


def grant_estimate(rate, subband):
    prbs = 1 if subband == LAST_SUBBAND else 16
    return (rate * prbs + 63) // 64


def ewma(throughput, served, shift=SHIFT_RESET):
    return min(MASK32, throughput - (throughput >> shift) + ((served << 8) >> shift))


# ----------------------------------------------------------------------------
# Records and beats
# ----------------------------------------------------------------------------

def report_record(ue, cqi, buffer, weight=0, reset=False, initial=0):
    assert len(cqi) == SUBBANDS and all(0 <= c < CQI_VALUES for c in cqi)
    assert 0 <= buffer <= MASK24 and 0 <= weight < 16 and 0 <= initial < (1 << 15)
    word = RECORD_REPORT << 124
    word |= (ue & 0xFF) << 116
    word |= int(bool(reset)) << 115
    word |= weight << 111
    word |= initial << 96
    word |= buffer << 72
    for subband, value in enumerate(cqi):
        word |= value << (4 * subband)
    return word


def rtx_record(ue, subband, harq, size):
    assert 0 <= subband < 32 and 0 <= harq < 16 and 0 <= size < 2048
    word = RECORD_RTX << 124
    word |= (ue & 0xFF) << 116
    word |= subband << 111
    word |= harq << 107
    word |= size << 96
    return word


def grant_beat(kind, subband, ue, cqi, harq, pass_number, size):
    assert 0 <= size <= MASK16
    return ((kind << 62) | (subband << 57) | (ue << 49) | (cqi << 45)
            | (harq << 41) | (pass_number << 38) | size)


def end_beat(slot, grants, passes):
    return (KIND_END << 62) | ((slot & MASK16) << 46) | (grants << 41) | (passes << 38)


def decode_beat(word):
    kind = word >> 62
    if kind == KIND_END:
        return {"kind": kind, "slot": (word >> 46) & MASK16,
                "grants": (word >> 41) & 0x1F, "passes": (word >> 38) & 0x7}
    return {"kind": kind, "subband": (word >> 57) & 0x1F, "ue": (word >> 49) & 0xFF,
            "cqi": (word >> 45) & 0xF, "harq": (word >> 41) & 0xF,
            "pass": (word >> 38) & 0x7, "bytes": word & MASK16}


# ----------------------------------------------------------------------------
# Decision trace
# ----------------------------------------------------------------------------

@dataclass
class Candidate:
    metric: int
    ue:     int
    cqi:    int


@dataclass
class PassTrace:
    number:     int
    candidates: list
    ranking:    list
    assigned:   list


@dataclass
class DecisionTrace:
    slot:            int
    retransmissions: list = field(default_factory=list)
    requeued:        list = field(default_factory=list)
    passes:          list = field(default_factory=list)
    served:          dict = field(default_factory=dict)
    beats:           list = field(default_factory=list)


@dataclass
class RtxEntry:
    ue:      int
    subband: int
    harq:    int
    size:    int


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class DlsModel:
    """Enfield-DLS state, driven one event at a time in bench order.

    With `alert` set the model is release 1.4, which has the ALERT register.
    An event in the capture cycle of an ALERT read is driven after the read.
    """

    def __init__(self, alert=False):
        self.has_alert = alert
        self.reset()

    def reset(self):
        self.cqi = [[[0] * SUBBANDS for _ in range(UES)] for _ in range(2)]
        self.buffer = [[0] * UES for _ in range(2)]
        self.throughput = [[0] * UES for _ in range(2)]
        self.active = 0
        self.reported_active = set()
        self.reported_shadow = set()
        self.reset_pending = set()
        self.queue = deque()
        self.staging = [0] * CQI_VALUES
        self.lane_rates = [0] * CQI_VALUES
        self.commit_pending = False
        self.slots = 0
        self.overruns = 0
        self.rtx_drops = 0
        self.hold = False
        self.held = []
        self.avg_shift = SHIFT_RESET
        self.alert = False
        self.sweep_job = None
        self.sweep_shift = None
        self.trace = None

    @property
    def shadow(self):
        return 1 - self.active

    # ------------------------------------------------------------------------
    # Ingest
    # ------------------------------------------------------------------------

    def ingest(self, data, last=False):
        if self.hold:
            self.held.append((data, last))
            return
        self._record(data)
        if last:
            self.hold = True

    def _record(self, data):
        kind = (data >> 124) & 0xF
        ue = (data >> 116) & 0xFF
        if kind == RECORD_REPORT:
            self._report(ue, data)
        elif kind == RECORD_RTX:
            self._push(ue, data)

    def _report(self, ue, data):
        bank = self.shadow
        self.cqi[bank][ue] = [(data >> (4 * s)) & 0xF for s in range(SUBBANDS)]
        self.buffer[bank][ue] = (data >> 72) & MASK24
        reset = (data >> 115) & 1
        word = self.throughput[bank][ue]
        if reset:
            word = (word & ~MASK32) | (((data >> 96) & 0x7FFF) << 8)
            self.reset_pending.add(ue)
        word = (word & ~(0xF << 32)) | (((data >> 111) & 0xF) << 32)
        self.throughput[bank][ue] = word
        self.reported_shadow.add(ue)

    def _push(self, ue, data):
        subband = (data >> 111) & 0x1F
        if subband > LAST_SUBBAND or len(self.queue) >= QUEUE_DEPTH:
            self.rtx_drops = (self.rtx_drops + 1) & MASK16
            self._alert_event()
            return
        self.queue.append(RtxEntry(ue, subband, (data >> 107) & 0xF, (data >> 96) & 0x7FF))

    def _alert_event(self):
        if self.has_alert:
            self.alert = True

    def _release_hold(self):
        self.hold = False
        held, self.held = self.held, []
        for data, last in held:
            self.ingest(data, last)

    # ------------------------------------------------------------------------
    # Strobe
    # ------------------------------------------------------------------------

    def strobe(self, overrun=False):
        """Return the grant beats [(word, tlast)] of an accepted strobe."""
        if overrun:
            self.overruns = (self.overruns + 1) & MASK16
            self._alert_event()
            self.reported_shadow = set()
            self._release_hold()
            return []

        # The sweep of the last decision has always ended when a strobe is accepted
        assert not self.sweep_due, "strobe with an update sweep that was never started"
        self.run_sweep()
        self.slots = (self.slots + 1) & MASK16

        # swap
        self.active = self.shadow
        self.reported_active = self.reported_shadow
        self.reported_shadow = set()
        self.reset_pending = set()
        if self.commit_pending:
            self.lane_rates = list(self.staging)
            self.commit_pending = False

        beats = self._decide()
        self._release_hold()
        return beats

    def _decide(self):
        trace = DecisionTrace(self.slots)
        self.trace = trace
        taken = [False] * SUBBANDS
        beats = []

        # retransmission service
        requeued = []
        for _ in range(len(self.queue)):
            entry = self.queue.popleft()
            if taken[entry.subband]:
                requeued.append(entry)
                continue
            taken[entry.subband] = True
            trace.retransmissions.append(entry)
            beats.append(grant_beat(KIND_RTX, entry.subband, entry.ue, 0, entry.harq, 0,
                                    16 * entry.size))
        self.queue.extend(requeued)
        trace.requeued = requeued

        # metrics of the eligible UEs
        bank = self.active
        metrics = {}
        for ue in sorted(self.reported_active):
            if self.buffer[bank][ue] == 0:
                continue
            row = []
            for subband in range(SUBBANDS):
                cqi = self.cqi[bank][ue][subband]
                rate = self.lane_rates[cqi]
                row.append(Candidate(metric(self.throughput[bank][ue], rate), ue, cqi)
                           if rate else None)
            metrics[ue] = row

        # passes
        drained = set()
        served = {}
        passes = 0
        for number in range(1, PASSES + 1):
            passes = number
            lists = [[None, None] for _ in range(SUBBANDS)]
            for ue, row in metrics.items():
                if ue in drained:
                    continue
                for subband, entry in enumerate(row):
                    if entry is not None:
                        self._insert(lists[subband], entry)

            open_subbands = [s for s in range(SUBBANDS) if not taken[s] and lists[s][0]]
            ranking = sorted(open_subbands, key=lambda s: (-lists[s][0].metric, s))
            assigned = []
            for subband in ranking:
                for entry in lists[subband]:
                    if entry is None or entry.ue in drained:
                        continue
                    size = self._grant(entry, subband, served, drained)
                    taken[subband] = True
                    assigned.append((subband, entry.ue))
                    beats.append(grant_beat(KIND_NEW, subband, entry.ue, entry.cqi, 0,
                                            number, size))
                    break
            trace.passes.append(PassTrace(number, lists, ranking, assigned))

            if all(taken) or not open_subbands:
                break

        grants = len(beats)
        stream = [(beat, False) for beat in beats]
        stream.append((end_beat(self.slots, grants, passes), True))
        trace.served = {ue: value[1] for ue, value in served.items()}
        trace.beats = stream
        self.sweep_job = (self.active, trace.served)
        self.sweep_shift = None
        return stream

    @staticmethod
    def _insert(pair, entry):
        first, second = pair
        if first is None or entry.metric > first.metric:
            pair[0], pair[1] = entry, first
        elif second is None or entry.metric > second.metric:
            pair[1] = entry

    def _grant(self, entry, subband, served, drained):
        ue = entry.ue
        if ue not in served:
            served[ue] = [self.buffer[self.active][ue], 0]
        remaining, total = served[ue]
        size = min(grant_estimate(self.lane_rates[entry.cqi], subband), remaining)
        remaining -= size
        served[ue] = [remaining, total + size]
        if remaining == 0:
            drained.add(ue)
        return size

    # ------------------------------------------------------------------------
    # Update sweep
    # ------------------------------------------------------------------------

    @property
    def sweep_due(self):
        return self.sweep_job is not None and self.sweep_shift is None

    def start_sweep(self, shift=None):
        """Latch k for the sweep of the last decision and return it.

        The caller marks the edge that queues the end-of-slot beat. The sweep
        itself runs later, at the next strobe or run_sweep(). A given `shift`
        replaces the register value, to show that a case depends on it.
        """
        assert self.sweep_due, "no update sweep waiting to start"
        self.sweep_shift = self.avg_shift if shift is None else shift
        return self.sweep_shift

    def run_sweep(self):
        """Finish the update sweep of the last decision, if one is due."""
        if self.sweep_job is None:
            return
        assert self.sweep_shift is not None, "update sweep run before it was started"
        active, served = self.sweep_job
        shift = self.sweep_shift
        self.sweep_job = None
        self.sweep_shift = None
        shadow = 1 - active
        for ue in range(UES):
            if ue in self.reset_pending:
                continue
            value = ewma(self.throughput[active][ue] & MASK32, served.get(ue, 0), shift)
            self.throughput[shadow][ue] = (self.throughput[shadow][ue] & ~MASK32) | value

    def throughput_word(self, ue, shadow=False):
        return self.throughput[self.shadow if shadow else self.active][ue]

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write_register(self, address, value):
        value &= MASK16
        if address == REG_COMMIT:
            self.commit_pending = True
        elif address == REG_AVG_SHIFT:
            if SHIFT_MIN <= value <= SHIFT_MAX:
                self.avg_shift = value
        elif REG_RATE <= address < REG_RATE + CQI_VALUES:
            self.staging[address - REG_RATE] = value
            self.commit_pending = False

    def read_register(self, address):
        """Register value as read while the block is idle; None if timing decides it.

        A read of ALERT clears it.
        """
        if address == REG_ALERT and self.has_alert:
            value, self.alert = int(self.alert), False
            return value
        if address == REG_ID:
            return ID_VALUE
        if address in (REG_COMMIT, REG_STATUS):
            return int(self.commit_pending)
        if address == REG_SLOTS:
            return self.slots
        if address == REG_OVERRUNS:
            return self.overruns
        if address == REG_RTX_DROPS:
            return self.rtx_drops
        if address == REG_DECISION_CYCLES:
            return None
        if address == REG_RTX_LEVEL:
            return len(self.queue)
        if address == REG_AVG_SHIFT:
            return self.avg_shift
        if REG_RATE <= address < REG_RATE + CQI_VALUES:
            return self.staging[address - REG_RATE]
        return 0
