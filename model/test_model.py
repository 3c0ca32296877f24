# ----------------------------------------------------------------------------
# test_model.py
# Hand-worked tests of the Enfield-DLS reference model
# ----------------------------------------------------------------------------

import random
import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases
from dls_model import (
    DlsModel, RECIP, SUBBANDS, QUEUE_DEPTH, MASK32,
    REG_ID, REG_COMMIT, REG_STATUS, REG_SLOTS, REG_OVERRUNS, REG_RTX_DROPS,
    REG_DECISION_CYCLES, REG_RTX_LEVEL, REG_AVG_SHIFT, REG_ALERT, REG_RATE,
    metric, reciprocal, ewma, grant_estimate,
    report_record, rtx_record, grant_beat, end_beat, decode_beat,
)

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"
ECO_CASES = ["eco/shift", "eco/reset"]
COMPACT_ECO_CASES = ["compact_eco/alert", "compact_eco/meet"]

RATES = [0, 100, 800, 900, 1000, 1100, 4000, 0x4000,
         0x7FFF, 0x8000, 0xFFFF, 1, 2, 0x80, 0x100, 0]


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def cqi(rate):
    return RATES.index(rate)


def row(default=0, **subbands):
    values = [default] * SUBBANDS
    for key, value in subbands.items():
        values[int(key[1:])] = value
    return values


def only(subband, value):
    return row(**{f"s{subband}": value})


def loaded_model(rates=RATES, alert=False):
    model = DlsModel(alert)
    for index, rate in enumerate(rates):
        model.write_register(REG_RATE + index, rate)
    model.write_register(REG_COMMIT, 1)
    return model


def report(model, ue, cqis, buffer, weight=0, reset=False, initial=0, last=False):
    model.ingest(report_record(ue, cqis, buffer, weight, reset, initial), last)


def rtx(model, ue, subband, harq, size, last=False):
    model.ingest(rtx_record(ue, subband, harq, size), last)


def grants(beats):
    """(kind, subband, ue, pass, bytes) of each grant, then the end beat."""
    decoded = [decode_beat(word) for word, _ in beats]
    assert [last for _, last in beats] == [False] * (len(beats) - 1) + [True]
    body = [(b["kind"], b["subband"], b["ue"], b["pass"], b["bytes"]) for b in decoded[:-1]]
    return body, decoded[-1]


# ----------------------------------------------------------------------------
# Metric
# ----------------------------------------------------------------------------

def test_reciprocal_table():
    # RECIP[i] = floor(4194303 / (64 + i))
    assert RECIP[0] == 65535          # 4194303 / 64  = 65535.98
    assert RECIP[32] == 43690         # 4194303 / 96  = 43690.66
    assert RECIP[63] == 33026         # 4194303 / 127 = 33026.01
    assert all(value >> 15 == 1 for value in RECIP)


def test_metric_power_of_two_throughput():
    # T = 0x100: p = 8, Er = 23, i = 0, M = 65535, w = 0
    # r = 0x8000: z = 0, R = 0x8000
    # P = 65535 x 32768 = 0x7FFF8000, n = 0, mantissa = P[30:7] = 0xFFFF00
    # e = 23 + 0 + 0 - 0 = 23 -> 0x17FFFF00
    assert metric(0x100, 0x8000) == 0x17FFFF00


def test_metric_one_bit_normalize():
    # T = 0x180: p = 8, Er = 23, T << 23 = 0xC0000000, i = 0b100000 = 32
    # M = floor(4194303 / 96) = 43690
    # r = 1000 = 0x3E8 (10 bits): z = 6, R = 64000
    # P = 43690 x 64000 = 2796160000 = 0xA6AA0400, n = 1, mantissa = P[31:8] = 0xA6AA04
    # e = 23 + 0 + 1 - 6 = 18 -> 0x12A6AA04
    assert reciprocal(0x180) == (23, 43690, 0)
    assert metric(0x180, 1000) == 0x12A6AA04


def test_metric_weight_and_odd_throughput():
    # T = 0x12345, w = 5: p = 16, Er = 15, T << 15 = 0x91A28000, bits 30:25 = 0b001000 = 8
    # M = floor(4194303 / 72) = 58254
    # r = 300 = 0x12C (9 bits): z = 7, R = 38400
    # P = 58254 x 38400 = 2236953600 = 0x85553400, n = 1, mantissa = 0x855534
    # e = 15 + 5 + 1 - 7 = 14 -> 0x0E855534
    assert reciprocal((5 << 32) | 0x12345) == (15, 58254, 5)
    assert metric((5 << 32) | 0x12345, 300) == 0x0E855534


def test_metric_top_saturation_mantissa_decides():
    # T = 0 is taken as 1: p = 0, Er = 31, i = 0, M = 65535
    # w = 15, r = 0xFFFF: P = 65535^2 = 0xFFFE0001, n = 1, e = 31 + 15 + 1 = 47 -> 31
    #   metric 0x1FFFFE00
    # w = 0, r = 0x8000: P = 0x7FFF8000, n = 0, e = 31 -> 31, mantissa 0xFFFF00
    #   metric 0x1FFFFF00, larger although 2^w r / T is 2^16 times smaller
    strong = metric(15 << 32, 0xFFFF)
    weak = metric(0, 0x8000)
    assert strong == 0x1FFFFE00
    assert weak == 0x1FFFFF00
    assert weak > strong


def test_metric_bottom_clamp_ties_rates():
    # T = 0x7FFF00: p = 22, Er = 9, T << 9 = 0xFFFE0000, i = 63, M = 33026
    # r = 1: z = 15, R = 0x8000; r = 2: z = 14, R = 0x8000
    # P = 33026 x 32768 = 0x40810000, n = 0, mantissa = P[30:7] = 0x810200
    # e = 9 - 15 = -6 -> 0 and 9 - 14 = -5 -> 0: both 0x00810200
    assert metric(0x7FFF00, 1) == 0x00810200
    assert metric(0x7FFF00, 2) == 0x00810200


def test_metric_ties_across_encodings():
    # T = 0x1000, w = 0, r = 0x100: Er = 19, z = 7, e = 12, P = 0x7FFF8000 -> 0x0CFFFF00
    # T = 0x2000, w = 1: Er = 18, e = 18 + 1 - 7 = 12, same mantissa
    # T = 0x800, r = 0x80: Er = 20, z = 8, e = 12, same mantissa
    assert metric(0x1000, 0x100) == 0x0CFFFF00
    assert metric((1 << 32) | 0x2000, 0x100) == 0x0CFFFF00
    assert metric(0x800, 0x80) == 0x0CFFFF00


def test_metric_raw_product_order_differs():
    # A: T = 0x400000, r = 0x8000. B: T = 0x4000, r = 0x100. M is 65535 for both.
    # M x r favours A by 128, but r / T is 2^-7 for A and 2^-6 for B.
    # A: Er = 9, z = 0, e = 9 -> 0x09FFFF00; B: Er = 17, z = 7, e = 10 -> 0x0AFFFF00
    assert metric(0x400000, 0x8000) == 0x09FFFF00
    assert metric(0x4000, 0x100) == 0x0AFFFF00

    # A: T = 0x80000, w = 0, r = 0xFFFF. B: same T, w = 8, r = 0x100.
    # M x r favours A, 2^w r is 65535 for A and 65536 for B.
    # A: P = 0xFFFE0001, n = 1, e = 12 + 1 = 13 -> 0x0DFFFE00
    # B: P = 0x7FFF8000, n = 0, e = 12 + 8 - 7 = 13 -> 0x0DFFFF00
    assert metric(0x80000, 0xFFFF) == 0x0DFFFE00
    assert metric((8 << 32) | 0x80000, 0x100) == 0x0DFFFF00


def test_metric_follows_proportional_fair_ratio():
    # Without saturation the metric is 2^(e-24) x mantissa, within 1/64 of 2^w r / T
    rng = random.Random(1)
    checked = 0
    while checked < 3000:
        words = [(rng.randrange(16) << 32) | rng.randrange(1, 1 << rng.randrange(1, 33))
                 for _ in range(2)]
        rates = [rng.randrange(1, 1 << rng.randrange(1, 17)) for _ in range(2)]
        values = [(1 << (word >> 32)) * rate / (word & MASK32)
                  for word, rate in zip(words, rates)]
        exponents = [metric(word, rate) >> 24 for word, rate in zip(words, rates)]
        if any(e in (0, 31) for e in exponents) or max(values) < 1.04 * min(values):
            continue
        metrics = [metric(word, rate) for word, rate in zip(words, rates)]
        assert (metrics[0] > metrics[1]) == (values[0] > values[1])
        checked += 1


# ----------------------------------------------------------------------------
# Candidate lists, ranking and assignment
# ----------------------------------------------------------------------------

def test_ties_between_ues_keep_lower_index():
    model = loaded_model()
    for ue in (12, 5, 9):
        report(model, ue, only(0, cqi(1000)), 5000, reset=True, initial=0x10)
    body, _ = grants(model.strobe())
    first, second = model.trace.passes[0].candidates[0]
    assert (first.ue, second.ue) == (5, 9)
    assert body == [(0, 0, 5, 1, 250)]


def test_ties_between_subbands_lower_first():
    model = loaded_model()
    report(model, 30, only(9, cqi(1000)), 5000, reset=True, initial=0x10)
    report(model, 31, only(4, cqi(1000)), 5000, reset=True, initial=0x10)
    report(model, 32, only(6, cqi(1100)), 5000, reset=True, initial=0x10)
    body, end = grants(model.strobe())
    assert [(subband, ue) for _, subband, ue, _, _ in body] == [(6, 32), (4, 31), (9, 30)]
    assert end == {"kind": 2, "slot": 1, "grants": 3, "passes": 2}


def test_zero_rate_is_not_eligible():
    # UE 1 would win by far, but its CQI maps to a zero rate
    model = loaded_model()
    report(model, 1, only(3, 15), 5000, weight=15, reset=True, initial=0)
    report(model, 2, only(3, cqi(1)), 5000, reset=True, initial=0x7FFF)
    body, _ = grants(model.strobe())
    assert body == [(0, 3, 2, 1, 1)]


def test_zero_buffer_and_unreported_are_not_eligible():
    model = loaded_model()
    report(model, 1, row(default=cqi(1000)), 0, reset=True, initial=1)
    body, end = grants(model.strobe())
    assert body == [] and end["passes"] == 1
    model.start_sweep()
    body, end = grants(model.strobe())
    assert body == [] and end == {"kind": 2, "slot": 2, "grants": 0, "passes": 1}


def test_drained_winner_falls_to_candidate_2():
    # UE 70 (est 275) drains at subband 0 with 200 bytes; UE 71 (est 225)
    # takes subband 1 and drains on subband 2 with its last 35 bytes.
    model = loaded_model()
    report(model, 70, row(default=cqi(1100), s17=0), 200, reset=True, initial=0x100)
    report(model, 71, row(default=cqi(900), s17=0), 260, reset=True, initial=0x100)
    report(model, 72, row(default=cqi(800), s17=0), 1 << 16, reset=True, initial=0x100)
    body, end = grants(model.strobe())
    assert body[:3] == [(0, 0, 70, 1, 200), (0, 1, 71, 1, 225), (0, 2, 71, 1, 35)]
    assert body[3:] == [(0, s, 72, 2, 200) for s in range(3, 17)]
    assert end["passes"] == 3 and end["grants"] == 17


def test_r2_6_subband_order_with_drained_winner():
    # U1 to U3 are UEs 1 to 3, all with T = 0x100 (Er = 23, M = 65535).
    # Rate 1100: z = 5, R = 35200, P = 0x897F7680, n = 1, e = 23 + 1 - 5 = 19
    #   -> 0x13897F76 ("110")
    # Rate 1000: z = 6, R = 64000, P = 0xF9FF0600 -> 0x12F9FF06 ("100")
    # Rate 900:  z = 6, R = 57600, P = 0xE0FF1F00 -> 0x12E0FF1F ("90")
    # Rate 800:  z = 6, R = 51200, P = 0xC7FF3800 -> 0x12C7FF38 ("80")
    # Rate 100:  z = 9, R = 51200, e = 23 + 1 - 9 = 15 -> 0x0FC7FF38 ("10")
    # Subband 0: U1 110. Subband 1: U1 100, U2 10. Subband 2: U2 90, U3 80.
    # Ranked once: 0, 1, 2. U1 drains on 0, so 1 falls to U2, which drains,
    # and 2 falls to U3.
    model = loaded_model()
    report(model, 1, row(s0=cqi(1100), s1=cqi(1000)), 200, reset=True, initial=1)
    report(model, 2, row(s1=cqi(100), s2=cqi(900)), 20, reset=True, initial=1)
    report(model, 3, row(s2=cqi(800)), 5000, reset=True, initial=1)
    body, end = grants(model.strobe())

    candidates = model.trace.passes[0].candidates
    shape = [[(entry.ue, entry.metric) for entry in candidates[s] if entry] for s in range(3)]
    assert shape == [[(1, 0x13897F76)],
                     [(1, 0x12F9FF06), (2, 0x0FC7FF38)],
                     [(2, 0x12E0FF1F), (3, 0x12C7FF38)]]
    assert model.trace.passes[0].ranking == [0, 1, 2]
    assert body == [(0, 0, 1, 1, 200), (0, 1, 2, 1, 20), (0, 2, 3, 1, 200)]
    assert end["passes"] == 2


def test_four_passes():
    # UEs 0 to 9 lead on every subband in index order and hold one byte each,
    # so every pass grants two subbands and the fourth ends the decision.
    model = loaded_model()
    for ue in range(10):
        report(model, ue, row(default=cqi(1000)), 1, reset=True, initial=ue + 1)
    body, end = grants(model.strobe())
    assert body == [(0, 2 * k + j, 2 * k + j, k + 1, 1) for k in range(4) for j in range(2)]
    assert end == {"kind": 2, "slot": 1, "grants": 8, "passes": 4}


def test_all_grants_in_pass_1():
    model = loaded_model()
    for subband in range(SUBBANDS):
        cqis = row(default=cqi(100))
        cqis[subband] = cqi(4000)
        report(model, 100 + subband, cqis, 1 << 20, reset=True, initial=0x40)
    body, end = grants(model.strobe())
    assert sorted((s, ue) for _, s, ue, _, _ in body) == [(s, 100 + s) for s in range(18)]
    assert {p for _, _, _, p, _ in body} == {1}
    assert end == {"kind": 2, "slot": 1, "grants": 18, "passes": 1}


def test_largest_grants_fit_their_fields():
    model = loaded_model()
    report(model, 90, row(s0=cqi(0xFFFF), s17=cqi(0xFFFF)), 0xFFFFFF, reset=True, initial=1)
    rtx(model, 91, 5, 9, 2047)
    body, _ = grants(model.strobe())
    assert grant_estimate(0xFFFF, 0) == 16384
    assert grant_estimate(0xFFFF, 17) == 1024
    assert body == [(1, 5, 91, 0, 32752), (0, 0, 90, 1, 16384), (0, 17, 90, 1, 1024)]


def test_grant_size_is_remaining_buffer():
    model = loaded_model()
    report(model, 4, row(default=cqi(1000)), 600, reset=True, initial=0x10)
    body, _ = grants(model.strobe())
    assert [size for *_, size in body] == [250, 250, 100]
    assert model.trace.served == {4: 600}


def test_beat_formats():
    word = grant_beat(0, 17, 255, 15, 0, 4, 0xFFFF)
    assert word == (17 << 57) | (255 << 49) | (15 << 45) | (4 << 38) | 0xFFFF
    assert grant_beat(1, 3, 1, 0, 15, 0, 32752) == (1 << 62) | (3 << 57) | (1 << 49) | (15 << 41) | 32752
    assert end_beat(0x1_2345, 18, 4) == (2 << 62) | (0x2345 << 46) | (18 << 41) | (4 << 38)


def test_slot_count_wraps():
    model = loaded_model()
    model.slots = 0xFFFF
    _, end = grants(model.strobe())
    assert end["slot"] == 0
    assert model.read_register(REG_SLOTS) == 0


# ----------------------------------------------------------------------------
# Retransmissions
# ----------------------------------------------------------------------------

def test_rtx_collision():
    # A and B both want subband 3: A is granted, B waits for the next slot
    model = loaded_model()
    rtx(model, 10, 3, 1, 20)
    rtx(model, 11, 3, 2, 21)
    rtx(model, 12, 7, 3, 22)
    report(model, 40, row(default=cqi(1000)), 1 << 20, reset=True, initial=0x20)
    body, end = grants(model.strobe())
    assert body[:2] == [(1, 3, 10, 0, 320), (1, 7, 12, 0, 352)]
    assert all(s not in (3, 7) for _, s, _, _, _ in body[2:])
    assert end["grants"] == 18
    assert [entry.ue for entry in model.queue] == [11]


def test_r2_2_requeued_entry_keeps_its_place():
    # B is requeued at the swap; C, pushed during that decision for the same
    # subband, queues behind it and waits one more slot.
    model = loaded_model()
    rtx(model, 10, 3, 1, 20)
    rtx(model, 11, 3, 2, 21)
    model.strobe()
    rtx(model, 15, 3, 6, 25)
    assert [entry.ue for entry in model.queue] == [11, 15]
    model.start_sweep()
    body, _ = grants(model.strobe())
    assert body == [(1, 3, 11, 0, 336)]
    model.start_sweep()
    body, _ = grants(model.strobe())
    assert body == [(1, 3, 15, 0, 400)]


def test_rtx_grant_beat_fields():
    model = loaded_model()
    rtx(model, 200, 17, 13, 5)
    word, last = model.strobe()[0]
    assert not last
    assert decode_beat(word) == {"kind": 1, "subband": 17, "ue": 200, "cqi": 0, "harq": 13,
                                 "pass": 0, "bytes": 80}


def test_rtx_takes_subband_and_leaves_buffer():
    # The retransmission on subband 4 takes it from UE 6, whose buffer and
    # throughput are untouched by the retransmission.
    model = loaded_model()
    report(model, 6, only(4, cqi(1000)), 5000, reset=True, initial=0x10)
    rtx(model, 6, 4, 3, 10)
    body, end = grants(model.strobe())
    assert body == [(1, 4, 6, 0, 160)]
    assert end == {"kind": 2, "slot": 1, "grants": 1, "passes": 1}
    assert model.trace.served == {}
    model.start_sweep()
    model.run_sweep()
    assert model.throughput_word(6, shadow=True) & MASK32 == ewma(0x1000, 0)


def test_twenty_queued():
    model = loaded_model()
    subbands = list(range(SUBBANDS)) + [4, 11]
    for index, subband in enumerate(subbands):
        rtx(model, 50 + index, subband, index % 16, 100 + index)
    body, end = grants(model.strobe())
    assert [ue for _, _, ue, _, _ in body] == list(range(50, 68))
    assert [entry.ue for entry in model.queue] == [68, 69]
    assert end == {"kind": 2, "slot": 1, "grants": 18, "passes": 1}


def test_full_queue_drops_and_counts():
    model = loaded_model()
    for index in range(QUEUE_DEPTH):
        rtx(model, index, index % 3, 0, 1)
    assert model.read_register(REG_RTX_LEVEL) == 64
    rtx(model, 99, 0, 0, 1)
    rtx(model, 98, 18, 0, 1)
    assert model.read_register(REG_RTX_DROPS) == 2
    assert model.read_register(REG_RTX_LEVEL) == 64

    # three granted, 61 requeued in order, then pushes fill the queue again
    body, _ = grants(model.strobe())
    assert [ue for _, _, ue, _, _ in body] == [0, 1, 2]
    assert [entry.ue for entry in model.queue] == list(range(3, 64))
    for index in range(4):
        rtx(model, 100 + index, 5, 0, 1)
    assert model.read_register(REG_RTX_LEVEL) == 64
    assert model.read_register(REG_RTX_DROPS) == 3


# ----------------------------------------------------------------------------
# Slot boundaries and overrun
# ----------------------------------------------------------------------------

def test_tlast_holds_records_until_strobe():
    model = loaded_model()
    report(model, 1, only(0, cqi(1000)), 5000, reset=True, initial=0x10, last=True)
    report(model, 2, only(1, cqi(1000)), 5000, reset=True, initial=0x10)
    body, _ = grants(model.strobe())
    assert [ue for _, _, ue, _, _ in body] == [1]
    model.start_sweep()
    body, _ = grants(model.strobe())
    assert [ue for _, _, ue, _, _ in body] == [2]


def test_strobe_before_tlast():
    model = loaded_model()
    report(model, 1, only(0, cqi(1000)), 5000, reset=True, initial=0x10)
    body, _ = grants(model.strobe())
    report(model, 2, only(1, cqi(1000)), 5000, reset=True, initial=0x10, last=True)
    assert [ue for _, _, ue, _, _ in body] == [1]
    model.start_sweep()
    body, _ = grants(model.strobe())
    assert [ue for _, _, ue, _, _ in body] == [2]


def test_r2_1_overrun_discards_earlier_reports():
    # Reports of the next slot arrive, then an overrun: they are dropped from
    # the reported map, their reset of UE 30 stays pending, and the reports
    # after the overrun make up the slot.
    model = loaded_model()
    report(model, 30, only(0, cqi(1000)), 4000, reset=True, initial=0x2000, last=True)
    model.strobe()
    report(model, 32, row(default=cqi(0xFFFF)), 100000, weight=15, reset=True, initial=1)
    report(model, 30, only(0, cqi(1000)), 4000, reset=True, initial=0x10, last=True)
    model.start_sweep()
    assert model.strobe(overrun=True) == []
    assert model.read_register(REG_OVERRUNS) == 1
    assert model.read_register(REG_SLOTS) == 1

    report(model, 30, only(2, cqi(1000)), 4000)
    report(model, 33, only(2, cqi(1000)), 4000, reset=True, initial=0x11, last=True)
    body, end = grants(model.strobe())
    assert body == [(0, 2, 30, 1, 250)]
    assert model.throughput_word(30) & MASK32 == 0x1000
    assert end["slot"] == 2


def test_overrun_ends_tlast_hold():
    model = loaded_model()
    report(model, 1, only(0, cqi(1000)), 5000, reset=True, initial=0x10, last=True)
    model.strobe()
    report(model, 2, only(1, cqi(1000)), 5000, reset=True, initial=0x10, last=True)
    report(model, 3, only(2, cqi(1000)), 5000, reset=True, initial=0x10)
    assert model.hold and len(model.held) == 1
    model.start_sweep()
    model.strobe(overrun=True)
    assert not model.hold
    body, _ = grants(model.strobe())
    assert [ue for _, _, ue, _, _ in body] == [3]


def test_second_report_wins():
    model = loaded_model()
    report(model, 8, only(0, cqi(1000)), 5000, weight=3, reset=True, initial=0x40)
    report(model, 8, only(1, cqi(1100)), 700, weight=5)
    model.strobe()
    assert model.throughput_word(8) == (5 << 32) | 0x4000
    assert model.trace.served == {8: 275}
    assert model.trace.beats[0][0] == grant_beat(0, 1, 8, cqi(1100), 0, 1, 275)


# ----------------------------------------------------------------------------
# Rate table and registers
# ----------------------------------------------------------------------------

def test_no_table_no_grants():
    model = DlsModel()
    report(model, 1, row(default=5), 5000, reset=True, initial=1)
    body, end = grants(model.strobe())
    assert body == [] and end == {"kind": 2, "slot": 1, "grants": 0, "passes": 1}


def test_commit_loads_at_strobe():
    model = DlsModel()
    for index in range(8):
        model.write_register(REG_RATE + index, 100 * index)
    model.strobe()
    assert model.lane_rates == [0] * 16

    model.write_register(REG_COMMIT, 0)
    assert model.read_register(REG_COMMIT) == 1
    assert model.read_register(REG_STATUS) == 1
    model.start_sweep()
    model.strobe(overrun=True)
    assert model.read_register(REG_COMMIT) == 1
    assert model.lane_rates == [0] * 16
    model.strobe()
    assert model.lane_rates == [100 * index for index in range(8)] + [0] * 8
    assert model.read_register(REG_COMMIT) == 0

    # no commit: the lanes keep their table across strobes
    model.write_register(REG_RATE + 1, 4000)
    model.start_sweep()
    model.strobe()
    assert model.lane_rates[1] == 100
    assert model.read_register(REG_RATE + 1) == 4000


def test_r2_4_staging_write_cancels_commit():
    # Table A is loaded. B's first half and a commit follow, then one more
    # staging write: the commit is cancelled and the lanes keep A.
    table_a = [0] + [1000] * 15
    model = loaded_model(table_a)
    model.strobe()
    for index in range(1, 8):
        model.write_register(REG_RATE + index, 2000)
    model.write_register(REG_COMMIT, 1)
    model.write_register(REG_RATE + 8, 2000)
    assert model.read_register(REG_COMMIT) == 0
    report(model, 3, row(default=4), 5000, reset=True, initial=0x10)
    model.start_sweep()
    body, _ = grants(model.strobe())
    assert model.lane_rates == table_a
    assert body[0] == (0, 0, 3, 1, 250)

    model.write_register(REG_COMMIT, 1)
    report(model, 3, row(default=4), 5000, reset=True, initial=0x10)
    model.start_sweep()
    body, _ = grants(model.strobe())
    assert model.lane_rates == [0] + [2000] * 8 + [1000] * 7
    assert body[0] == (0, 0, 3, 1, 500)


def test_register_map():
    model = DlsModel()
    assert model.read_register(REG_ID) == 0xD15C
    model.write_register(REG_ID, 0)
    model.write_register(REG_SLOTS, 7)
    assert model.read_register(REG_ID) == 0xD15C
    assert model.read_register(REG_SLOTS) == 0
    assert model.read_register(0x08) == 0
    assert model.read_register(0x20) == 0
    assert model.read_register(REG_DECISION_CYCLES) is None
    model.write_register(REG_RATE + 15, 0x1FFFF)
    assert model.read_register(REG_RATE + 15) == 0xFFFF


# ----------------------------------------------------------------------------
# Throughput update
# ----------------------------------------------------------------------------

def test_ewma_truncation_and_saturation():
    # 1000 - floor(1000 / 64) + 4 x 5 = 1000 - 15 + 20
    assert ewma(1000, 5) == 1005
    assert ewma(63, 0) == 63
    assert ewma(64, 0) == 63
    # 0xFFFFFFFF - 0x3FFFFFF + 0x4000000 = 2^32 saturates
    assert ewma(0xFFFFFFFF, 0x1000000) == 0xFFFFFFFF
    assert ewma(0xFFFFFFFF, 0xFFFFFF) == 0xFFFFFFFC


def test_sweep_writes_shadow_word():
    # UE 7: T = 0x10000, 100 bytes granted: 0x10000 - 0x400 + 400 = 0xFD90.
    # UE 8 is not reported: 0x2000 - 0x80 = 0x1F80. Weights stay in the shadow word.
    model = loaded_model()
    report(model, 7, only(0, cqi(1000)), 100, weight=9, reset=True, initial=0x100)
    report(model, 8, only(0, cqi(1)), 100, weight=4, reset=True, initial=0x20)
    model.strobe()
    report(model, 7, only(0, cqi(1000)), 100, weight=2)
    model.start_sweep()
    model.run_sweep()
    assert model.throughput_word(7, shadow=True) == (2 << 32) | 0xFD90
    assert model.throughput_word(8, shadow=True) == 0x1F80

    # the second slot starts from those words
    model.strobe()
    assert model.throughput_word(7) == (2 << 32) | 0xFD90
    assert model.throughput_word(8) == 0x1F80


def test_report_and_sweep_order_free():
    def run(report_first):
        model = loaded_model()
        for ue in range(6):
            report(model, ue, only(ue, cqi(1000)), 300 + ue, weight=ue, reset=True,
                   initial=0x40 + ue)
        model.strobe()
        records = [report_record(1, only(1, 3), 10, weight=11),
                   report_record(2, only(2, 3), 10, weight=12, reset=True, initial=0x77),
                   report_record(2, only(2, 3), 10, weight=13),
                   report_record(200, only(2, 3), 10, weight=3, reset=True, initial=5)]
        if report_first:
            for record in records:
                model.ingest(record)
            model.start_sweep()
            model.run_sweep()
        else:
            model.start_sweep()
            model.run_sweep()
            for record in records:
                model.ingest(record)
        return [model.throughput_word(ue, shadow=True) for ue in range(256)]

    words = run(True)
    assert words == run(False)
    # UE 1 has one subband, so it was granted est = 250 of its 301 bytes
    assert words[1] == (11 << 32) | ewma(0x4100, 250)
    assert words[2] == (13 << 32) | (0x77 << 8)
    assert words[200] == (3 << 32) | (5 << 8)


def test_overrun_keeps_pending_reset():
    model = loaded_model()
    report(model, 9, only(0, cqi(1000)), 1000, reset=True, initial=0x300)
    model.strobe()
    report(model, 9, only(0, cqi(1000)), 1000, reset=True, initial=0x12)
    model.start_sweep()
    model.strobe(overrun=True)
    model.run_sweep()
    assert model.throughput_word(9, shadow=True) & MASK32 == 0x1200


# ----------------------------------------------------------------------------
# Averaging window
# ----------------------------------------------------------------------------

def test_ewma_each_shift():
    # T - floor(T / 2^k) + floor(256 S / 2^k), written out for T = 100000, S = 1234
    expected = {4: 100000 - 6250 + 19744, 5: 100000 - 3125 + 9872, 6: 100000 - 1562 + 4936,
                7: 100000 - 781 + 2468, 8: 100000 - 390 + 1234, 9: 100000 - 195 + 617,
                10: 100000 - 97 + 308}
    for shift, value in expected.items():
        assert ewma(100000, 1234, shift) == value

    rng = random.Random(7)
    for _ in range(2000):
        throughput, served = rng.randrange(1 << 32), rng.randrange(1 << 19)
        for shift in range(4, 11):
            exact = throughput - throughput // 2 ** shift + (256 * served) // 2 ** shift
            assert ewma(throughput, served, shift) == min(2 ** 32 - 1, exact)


def test_ewma_shift_6_is_release_1_0():
    rng = random.Random(8)
    for _ in range(5000):
        throughput, served = rng.randrange(1 << 32), rng.randrange(1 << 25)
        old = min(MASK32, throughput - (throughput >> 6) + 4 * served)
        assert ewma(throughput, served, 6) == ewma(throughput, served) == old


def test_ewma_saturation():
    # S of 2^24 adds 2^(32-k) and T - (T >> k) is 2^32 - 2^(32-k) at T = 2^32 - 1,
    # so the sum is 2^32 exactly and saturates at every k.
    for shift in range(4, 11):
        assert ewma(MASK32, 1 << 24, shift) == MASK32
        assert ewma(MASK32, (1 << 25) + 5, shift) == MASK32

    # One byte less stays below the limit up to k = 8 and reaches it only by truncation above
    assert ewma(MASK32, (1 << 24) - 1, 4) == MASK32 - 15
    assert ewma(MASK32, (1 << 24) - 1, 8) == MASK32
    assert ewma(MASK32, (1 << 24) - 1, 9) == MASK32
    assert ewma(MASK32, (1 << 24) - 1, 10) == MASK32

    # the largest increment in use, 279,552 bytes at k = 4, never saturates
    assert ewma(MASK32, 279552, 4) == MASK32 - 0x0FFFFFFF + 16 * 279552
    assert ewma(MASK32, 279552, 4) < MASK32


def test_ewma_truncation_k9_k10():
    # k = 9: 511 >> 9 = 0 and 768 >> 9 = 1, so 511 - 0 + 1 = 512.
    # Rounding the whole sum once, (511 x 511 + 768) >> 9 = 511, would differ.
    assert ewma(511, 3, 9) == 512
    assert (511 * 511 + 768) >> 9 == 511
    # k = 10: 2047 >> 10 = 1 and 1792 >> 10 = 1, so 2047 - 1 + 1 = 2047.
    assert ewma(2047, 7, 10) == 2047
    # bits of both terms lost: 0x12345 >> 10 = 72, 256 x 1001 >> 10 = 250
    assert ewma(0x12345, 1001, 10) == 0x12345 - 72 + 250
    assert ewma(0x12345, 1001, 9) == 0x12345 - 145 + 500


def test_avg_shift_register():
    model = DlsModel()
    assert model.read_register(REG_AVG_SHIFT) == 6
    model.write_register(REG_AVG_SHIFT, 9)
    for value in (0, 3, 11, 15, 0x0014, 0xFFF8, 0x0106, 0x8005):
        model.write_register(REG_AVG_SHIFT, value)
        assert model.read_register(REG_AVG_SHIFT) == 9
    for value in range(4, 11):
        model.write_register(REG_AVG_SHIFT, value)
        assert model.read_register(REG_AVG_SHIFT) == value
        assert model.read_register(REG_AVG_SHIFT) >> 4 == 0


def shift_slot(model, ue, served, initial):
    """One decision that grants `served` bytes to a UE reset to `initial`."""
    report(model, ue, only(0, cqi(0xFFFF)), served, reset=True, initial=initial)
    if model.sweep_due:
        model.start_sweep()
    body, _ = grants(model.strobe())
    assert body == [(0, 0, ue, 1, served)]


def test_shift_write_windows():
    # during the decision, before the sweep starts: this sweep uses it
    model = loaded_model()
    shift_slot(model, 5, 1000, 0x40)
    model.write_register(REG_AVG_SHIFT, 9)
    assert model.start_sweep() == 9
    model.run_sweep()
    assert model.throughput_word(5, shadow=True) == 0x4000 - 0x20 + 500

    # on the edge that starts the sweep: the old k
    model = loaded_model()
    shift_slot(model, 5, 1000, 0x40)
    assert model.start_sweep() == 6
    model.write_register(REG_AVG_SHIFT, 9)
    model.run_sweep()
    assert model.throughput_word(5, shadow=True) == 0x4000 - 0x100 + 4000

    # during the sweep: from the next sweep on
    report(model, 5, only(0, cqi(0xFFFF)), 1000)
    body, _ = grants(model.strobe())
    assert body == [(0, 0, 5, 1, 1000)]
    assert model.start_sweep() == 9
    model.run_sweep()
    assert model.throughput_word(5) == 20128
    assert model.throughput_word(5, shadow=True) == 20128 - 39 + 500


def test_core_reset_returns_shift_to_6():
    model = loaded_model()
    model.write_register(REG_AVG_SHIFT, 10)
    model.reset()
    assert model.read_register(REG_AVG_SHIFT) == 6
    for index, rate in enumerate(RATES):
        model.write_register(REG_RATE + index, rate)
    model.write_register(REG_COMMIT, 1)
    shift_slot(model, 5, 1000, 0x40)
    assert model.start_sweep() == 6


def test_strobe_needs_started_sweep():
    model = loaded_model()
    model.strobe()
    with pytest.raises(AssertionError):
        model.strobe()
    with pytest.raises(AssertionError):
        model.run_sweep()
    model.start_sweep()
    with pytest.raises(AssertionError):
        model.start_sweep()
    model.strobe()


def blind_case(seen, **options):
    """k = 9 in sweep 1, met by a probe in slot 2; 6 written back for sweep 2."""
    script = gen_cases.Script("blind", 1, **options)
    gen_cases.load_top_rate(script)
    probe = gen_cases.make_probe(21, 9, False, 0, (1, 2))
    gen_cases.probe_start(script, probe)
    script.write(REG_AVG_SHIFT, 9)
    script.strobe()
    script.wait_grants()
    script.write(REG_AVG_SHIFT, 6)
    gen_cases.probe_meet(script, probe)
    script.strobe()
    if seen:
        script.strobe()
    return script


def test_dependence_check():
    for name in ECO_CASES:
        _, missed = gen_cases.dependence(gen_cases.ECO_BUILDERS[name])
        assert missed == [], name

    # Sweep 2 is flagged by the write of 6. Without a later slot nothing meets
    # it, and an empty slot after it does not depend on its k.
    script, missed = gen_cases.dependence(lambda **options: blind_case(False, **options))
    assert [(sweep.shift, sweep.flagged) for sweep in script.sweeps] == [(9, True), (6, True)]
    assert missed == [(1, None)]
    _, missed = gen_cases.dependence(lambda **options: blind_case(True, **options))
    assert missed == [(1, shift) for shift in range(16) if shift != 6]


def test_shift_write_placement():
    # a write right after the strobe of a two-pass decision is placed
    script = gen_cases.Script("early", 1)
    gen_cases.load_top_rate(script)
    script.report(3, only(0, 15), 100, reset=True)
    script.strobe()
    script.write(REG_AVG_SHIFT, 9)
    script.settle()
    assert script.decisions[0].passes[-1].number == 2
    assert script.sweeps[0].shift == 9

    # behind 600 records it may land after the end-of-slot beat
    script = gen_cases.Script("late", 1)
    gen_cases.load_top_rate(script)
    script.report(3, only(0, 15), 100, reset=True)
    script.strobe()
    for ue in range(600):
        script.report(ue % 256, only(1, 15), 100)
    with pytest.raises(AssertionError, match="AVG_SHIFT write"):
        script.write(REG_AVG_SHIFT, 9)


# ----------------------------------------------------------------------------
# Release 1.4: ALERT
# ----------------------------------------------------------------------------

def overrun_in_sweep(model):
    model.strobe()
    model.start_sweep()
    assert model.strobe(overrun=True) == []


def alert_reads(model, count=2):
    return [model.read_register(REG_ALERT) for _ in range(count)]


def test_alert_absent_before_release_1_4():
    model = loaded_model()
    rtx(model, 1, 18, 0, 1)
    overrun_in_sweep(model)
    model.write_register(REG_ALERT, 1)
    assert alert_reads(model) == [0, 0]
    assert not model.alert
    assert model.read_register(REG_RTX_DROPS) == 1
    assert model.read_register(REG_OVERRUNS) == 1


def test_alert_reset_value():
    assert DlsModel(alert=True).read_register(REG_ALERT) == 0


@pytest.mark.parametrize("subband", [18, 24, 31])
def test_alert_set_by_subband_above_17(subband):
    model = loaded_model(alert=True)
    rtx(model, 1, 17, 0, 1)
    assert alert_reads(model, 1) == [0]
    rtx(model, 2, subband, 0, 1)
    assert alert_reads(model) == [1, 0]
    assert model.read_register(REG_RTX_DROPS) == 1


def test_alert_set_by_full_queue():
    model = loaded_model(alert=True)
    for index in range(QUEUE_DEPTH):
        rtx(model, index, index % SUBBANDS, 0, 1)
    assert alert_reads(model, 1) == [0]
    rtx(model, 99, 0, 0, 1)
    assert alert_reads(model) == [1, 0]
    assert model.read_register(REG_RTX_LEVEL) == 64


def test_alert_set_by_overrun():
    model = loaded_model(alert=True)
    model.strobe()
    assert alert_reads(model, 1) == [0]
    model.start_sweep()
    model.strobe(overrun=True)
    assert alert_reads(model) == [1, 0]


def test_alert_cleared_by_core_reset():
    model = loaded_model(alert=True)
    rtx(model, 1, 20, 0, 1)
    model.reset()
    assert alert_reads(model, 1) == [0]


def test_alert_ignores_writes():
    model = loaded_model(alert=True)
    for value in (0x0001, 0xFFFF):
        model.write_register(REG_ALERT, value)
    assert alert_reads(model, 1) == [0]
    assert model.read_register(REG_COMMIT) == 1
    rtx(model, 1, 20, 0, 1)
    for value in (0x0000, 0x0001, 0xFFFE, 0xFFFF):
        model.write_register(REG_ALERT, value)
    assert model.read_register(REG_COMMIT) == 1
    assert alert_reads(model) == [1, 0]


def test_alert_kept_by_other_reads():
    model = loaded_model(alert=True)
    rtx(model, 1, 20, 0, 1)
    for address in range(256):
        if address != REG_ALERT:
            model.read_register(address)
    assert alert_reads(model) == [1, 0]


def test_alert_event_in_capture_cycle():
    # The model takes the event after the read whose capture cycle it meets.
    model = loaded_model(alert=True)
    assert model.read_register(REG_ALERT) == 0
    rtx(model, 1, 20, 0, 1)
    assert alert_reads(model) == [1, 0]

    rtx(model, 2, 20, 0, 1)
    assert model.read_register(REG_ALERT) == 1
    overrun_in_sweep(model)
    assert alert_reads(model) == [1, 0]


def test_alert_several_events_one_read():
    model = loaded_model(alert=True)
    rtx(model, 1, 18, 0, 1)
    rtx(model, 2, 31, 0, 1)
    overrun_in_sweep(model)
    model.strobe(overrun=True)
    assert model.read_register(REG_RTX_DROPS) == 2
    assert model.read_register(REG_OVERRUNS) == 2
    assert alert_reads(model, 3) == [1, 0, 0]


def test_alert_counters_wrap():
    model = loaded_model(alert=True)
    record = rtx_record(1, 25, 0, 1)
    for _ in range(1 << 16):
        model.ingest(record)
    assert model.read_register(REG_RTX_DROPS) == 0
    assert alert_reads(model) == [1, 0]
    model.ingest(record)
    assert model.read_register(REG_RTX_DROPS) == 1
    assert alert_reads(model) == [1, 0]


def test_capture_script_words():
    script = gen_cases.Script("meet", 1, alert=True)
    record = rtx_record(60, 25, 3, 9)
    script.rtx(59, 26, 0, 1)
    script.find_capture(record)
    assert script.model.read_register(REG_RTX_DROPS) == 1 + gen_cases.CAPTURE_STEPS
    script.meet(record)
    script.read(REG_ALERT)
    script.meet(record)
    script.meet(record, early=True)
    words = [(word >> 152, (word >> 128) & 0xFFFFFF) for word in script.words]
    assert words[1:] == [(gen_cases.OP_FIND_CAPTURE, 1 << 8), (gen_cases.OP_MEET, 1 << 8),
                         (gen_cases.OP_RING_READ, REG_ALERT), (gen_cases.OP_MEET, 0),
                         (gen_cases.OP_MEET, (1 << 8) | 2)]
    assert script.words[1] & ((1 << 128) - 1) == record
    assert script.model.read_register(REG_ALERT) == 0

    # a record that is not dropped, and an overrun with no decision to meet
    with pytest.raises(AssertionError, match="not dropped"):
        script.meet(rtx_record(60, 5, 3, 9))
    with pytest.raises(AssertionError, match="held decision"):
        script.find_capture()


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def test_cases_are_current(tmp_path):
    result = subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--out", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    generated = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*.hex"))
    assert generated == sorted(str(path.relative_to(CASES)) for path in CASES.rglob("*.hex"))
    assert len(generated) == 7 + len(ECO_CASES) + len(COMPACT_ECO_CASES)
    for name in generated:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


@pytest.mark.parametrize("name", ["workload", "directed", "rtx", "overrun", "table",
                                  "tlast", "backpressure"] + ECO_CASES + COMPACT_ECO_CASES)
def test_case_format(name):
    lines = (CASES / f"{name}.hex").read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py; do not edit"
    words = [int(line, 16) for line in lines[1:]]
    assert all(len(line) == 40 for line in lines[1:])
    assert 0 < len(words) <= 16384
    ops = [word >> 152 for word in words]
    last_op = 0x0C if name in COMPACT_ECO_CASES else 0x0A if name in ECO_CASES else 0x09
    assert set(ops) <= set(range(last_op + 1))
    assert ops[-1] == 0 and ops.count(0) == 1

    # every STROBE after a decision waits for its grants and the sweep
    strobes = [index for index, op in enumerate(ops) if op == 0x02]
    for before, after in zip(strobes, strobes[1:]):
        between = words[before + 1:after]
        kinds = [word >> 152 for word in between]
        if 0x0A in kinds:
            continue
        settle = kinds.index(0x04)
        assert any(word >> 152 == 0x05 and (word >> 128) & 0xFFFFFF >= 1200
                   for word in between[settle + 1:])

    # an overrun strobe follows the grants of a decision, and no record follows a tlast
    held = False
    for index, (op, word) in enumerate(zip(ops, words)):
        if op == 0x08:
            assert ops[index - 1] == 0x04
        if op in (0x02, 0x08):
            held = False
        if op == 0x01:
            assert not held, index
            held = bool((word >> 128) & 1)

    # AVG_SHIFT written straight after a strobe, after the grants, or while idle
    for index, (op, word) in enumerate(zip(ops, words)):
        arg = (word >> 128) & 0xFFFFFF
        if op != 0x06 or arg != REG_AVG_SHIFT:
            continue
        before = [other for other in ops[:index] if other in (0x02, 0x04, 0x0A)]
        if before and before[-1] == 0x02:
            assert ops[index - 1] == 0x02 or (ops[index - 1] == 0x05 and ops[index - 2] == 0x02)

    # timed overrun strobes only meet a decision held by back-pressure, timed
    # records are retransmission requests, and each MEET follows a search
    holding = False
    held = False
    found = set()
    for op, word in zip(ops, words):
        arg, data = (word >> 128) & 0xFFFFFF, word & ((1 << 128) - 1)
        if op == 0x09:
            holding = arg == 1 and data & 0xFF == 0
            held = held and holding
        if op == 0x02:
            held = holding
        if op == 0x04:
            held = False
        if op in (0x0B, 0x0C):
            kind = arg & 1
            assert held if kind else data >> 124 == 2
            if op == 0x0B:
                found.add(kind)
            assert kind in found
