import random

import pytest

import commutation_model as model
from commutation_model import (CONTROL, DISCARDED, FULL, REFUSED, REFUSED_SEEN, STATUS, UPDATES, Case,
                               CaseError, Mover)

ZERO_TABLE = [(0, 0, 0, 0)] * model.ENTRIES


def enabled_case(table=ZERO_TABLE):
    case = Case("unit", table)
    case.start()
    return case


# rounding and saturation

def test_round_half_up():
    assert model.setpoint(1 << 18) == 1
    assert model.setpoint((1 << 18) - 1) == 0
    assert model.setpoint(3 << 18) == 2
    assert model.setpoint(-(1 << 18)) == 0
    assert model.setpoint(-(1 << 18) - 1) == -1
    assert model.setpoint(-3 << 18) == -1


def test_saturation():
    assert model.setpoint(32767 * (1 << 19) + (1 << 18) - 1) == 32767
    assert model.setpoint(32767 * (1 << 19) + (1 << 18)) == 32767
    assert model.setpoint(-32768 * (1 << 19) - (1 << 18)) == -32768
    assert model.setpoint(-32768 * (1 << 19) - (1 << 18) - 1) == -32768
    assert model.setpoint(1 << 47) == 32767
    assert model.setpoint(-(1 << 47)) == -32768


def test_contribution_by_hand():
    mover = Mover(100, 200, gx=1, gy=2, gz=3, mx=4, my=5, mz=6)
    rx, ry = 16 * 7 - 100, 16 * 13 - 200
    assert (rx, ry) == (12, 8)
    assert model.coefficients(mover, rx, ry) == (-32, 104, 20, 96)
    p = model.contribution(mover, rx, ry, (1000, -2000, 3000, -4000))
    assert p == -32000 - 208000 + 60000 - 384000
    assert model.setpoint(p) == -1


def test_full_scale_bounds():
    low = Mover(0, 0, -32768, -32768, -32768, -32768, 32767, -32768)
    cfx, cfy, cfz, ct = model.coefficients(low, 63, -63)
    assert all(-(1 << 23) <= value < (1 << 23) for value in (cfx, cfy, cfz, ct))
    worst = sum(abs(value) for value in model.coefficients(low, 63, 63)) * 32768 * 32
    assert worst < 1 << 47


# footprints

def test_footprint_edge():
    assert model.in_footprint(63, -63)
    assert model.in_footprint(-63, 63)
    assert not model.in_footprint(64, 0)
    assert not model.in_footprint(0, -64)

    cut = model.footprint(Mover(16 * 10 + 1, 16 * 10 + 1))
    assert (14, 14) in cut and (6, 6) not in cut
    assert len(cut) == 64
    even = model.footprint(Mover(160, 160))
    assert (14, 10) not in even and (6, 10) not in even
    assert len(even) == 49
    low = model.footprint(Mover(16 * 10 + 63, 160))
    assert (10, 10) in low and (9, 10) not in low


def test_footprint_matches_offsets():
    rng = random.Random(2)
    for _ in range(200):
        mover = Mover(rng.randint(0, 1023), rng.randint(0, 1023))
        brute = [(cx, cy) for cy in range(64) for cx in range(64)
                 if model.in_footprint(16 * cx - mover.px, 16 * cy - mover.py)]
        assert model.footprint(mover) == brute


def test_footprint_cut_at_array_edge():
    assert model.footprint(Mover(0, 0)) == [(cx, cy) for cy in range(4) for cx in range(4)]
    corner = model.footprint(Mover(1023, 1023))
    assert min(corner) == (60, 60) and max(corner) == (63, 63) and len(corner) == 16


# table layout

def test_bank_and_address():
    assert (model.entry_bank(0), model.entry_address(0)) == (0, 0)
    assert (model.entry_bank(8191), model.entry_address(8191)) == (15, 511)
    entry = model.entry_number(0, 17, 34)
    assert entry == 1122
    assert (model.entry_bank(entry), model.entry_address(entry)) == (6, 18)
    entry = model.entry_number(1, 48, 15)
    assert entry == 7183
    assert (model.entry_bank(entry), model.entry_address(entry)) == (12, 271)


def test_block_reads_distinct_banks():
    rng = random.Random(1)
    for _ in range(50):
        mover = Mover(rng.randint(0, 1023), rng.randint(0, 1023))
        covered = set(model.footprint(mover))
        for block in range(model.BLOCKS):
            bx, by = block % 16, block // 16
            coils = [(4 * bx + i, 4 * by + j) for i in range(4) for j in range(4)
                     if (4 * bx + i, 4 * by + j) in covered]
            banks = [model.entry_bank(model.coil_entry(cx, cy, 16 * cx - mover.px,
                                                       16 * cy - mover.py))
                     for cx, cy in coils]
            assert len(banks) == len(set(banks))


def test_table_word_packing():
    terms = (-1, 2, -32768, 32767)
    word = model.table_word(terms)
    assert word == 0x7FFF_8000_0002_FFFF
    assert model.table_terms(word) == terms


# walk and frame

def test_slot_count_worst_case():
    rng = random.Random(7)
    movers = model.worst_movers(rng)
    assert model.slot_count(movers, 16) == 32 * 9 + 247 == 535
    assert model.slot_count(movers, 8) == 32 * 15 + 497 == 977


def test_slot_count_empty_and_single():
    assert model.slot_count({}, 16) == 256
    assert model.slot_count({}, 8) == 512
    assert model.slot_count({3: Mover(72, 72)}, 16) == 256
    assert model.slot_count({3: Mover(72, 72), 4: Mover(72, 72)}, 16) == 256 + 9
    assert model.slot_count({3: Mover(72, 72), 4: Mover(72, 72)}, 8) == 512 + 15


def test_frame_layout():
    table = list(ZERO_TABLE)
    table[0] = (1, 0, 0, 0)
    frame = model.compute_frame(table, {0: Mover(80, 144, gx=16384)})
    lit = [(b, s) for b in range(256) for s in range(16) if frame[b][s]]
    assert lit == [(33, 5)]
    assert frame[33][5] == 1
    line = model.frame_line(frame[33])
    assert line[(15 - 5) * 4:(16 - 5) * 4] == "0001"
    assert line.count("0") == 63


def test_shared_coils_add():
    table = [(3, 0, 0, 0)] * model.ENTRIES
    one = Mover(500, 500, gx=1 << 14)
    assert model.compute_frame(table, {0: one})[16 * 7 + 7][0] == 2
    assert model.compute_frame(table, {0: one, 5: one})[16 * 7 + 7][0] == 3


def test_op_encoding():
    line = model.op_line(model.OP_STROBE, 9, 0, 3 | 535 << 32 | 977 << 48)
    assert line == "290003d1021700000003"
    with pytest.raises(CaseError):
        model.op_line(model.OP_BEAT, 0, 256, 0)


# mover port and strobes

def test_post_reset_discard_is_not_counted():
    case = Case("unit", ZERO_TABLE)
    case.set_ready(1)
    case.beat(model.load_header(0, 2))
    case.beat(5, last=True)
    assert case.load_table() is True
    case.read_reg(DISCARDED, expect=0)
    assert case.table == ZERO_TABLE


def test_table_without_marker_is_lost():
    case = Case("unit", ZERO_TABLE)
    case.set_ready(1)
    assert case.load_table() is False


def test_header_faults_are_counted():
    case = enabled_case()
    case.beat(3 << 60, last=True)
    case.beat(model.record_header(4, 1 << 12), last=True)
    case.beat(model.record_header(32))
    case.beat(0, last=True)
    case.write_reg(CONTROL, 0)
    case.beat(model.load_header(10, 0), last=True)
    case.beat(model.load_header(8000, 200), last=True)
    case.read_reg(DISCARDED, expect=5)


def test_record_rules():
    case = enabled_case()
    mover = Mover(300, 300, gx=100)
    case.record(1, mover)
    case.record(2, mover)
    case.beat(model.record_header(3))
    case.beat(0, last=True)
    case.record(1, Mover(600, 600, gx=5))
    case.beat(model.record_header(4))
    case.beat(model.record_payload(mover)[0])
    outcome = case.strobe()
    assert outcome["accepted"]
    assert outcome["movers"] == {1: Mover(600, 600, gx=5), 2: mover}
    case.beat(0)
    case.beat(0, last=True)
    case.read_reg(DISCARDED, expect=2)


def test_strobe_cycle_beat_belongs_to_next_update():
    case = enabled_case()
    mover = Mover(300, 300, gx=100)
    case.record(1, mover)
    outcome = case.beat(model.record_header(2), strobe=True)
    assert outcome["movers"] == {1: mover}
    for position, word in enumerate(model.record_payload(mover)):
        case.beat(word, last=position == 3)
    assert case.collecting == {2: mover}
    assert case.lines[-6].startswith("12")
    assert case.lines[-5].startswith("29")


def test_refusals():
    case = Case("unit", ZERO_TABLE)
    case.start()
    case.write_reg(CONTROL, 0)
    assert not case.strobe()["accepted"]
    case.write_reg(CONTROL, 1)
    assert case.strobe()["accepted"]
    assert not case.strobe()["accepted"]
    case.record(0, Mover(10, 10))
    case.idle(250)
    with pytest.raises(CaseError):
        case.strobe()


def test_refused_strobe_clears_the_set():
    case = enabled_case()
    case.write_reg(CONTROL, 0)
    case.record(0, Mover(10, 10))
    case.strobe(expect=False)
    case.write_reg(CONTROL, 1)
    assert case.strobe()["movers"] == {}
    case.read_reg(REFUSED, expect=1)
    case.read_reg(UPDATES, expect=1)


def test_frames_held_by_ready_low():
    case = enabled_case()
    case.set_ready(0)
    case.strobe(expect=True)
    case.wait_walk()
    case.strobe(expect=True)
    case.wait_walk()
    case.read_reg(STATUS, mask=0xF, expect=0xC)
    case.strobe(expect=False)
    with pytest.raises(CaseError):
        case.wait_idle()
    case.set_ready(1)
    with pytest.raises(CaseError):
        case.strobe()
    case.idle(model.FRAME_DRAIN)
    case.strobe(expect=True)


def test_strobe_during_open_load():
    case = enabled_case()
    case.write_reg(CONTROL, 0)
    case.beat(model.load_header(100, 2))
    case.beat(model.table_word((1, 2, 3, 4)))
    case.write_reg(CONTROL, 1)
    case.read_reg(STATUS, expect=2)
    case.strobe(expect=False)
    case.beat(model.table_word((5, 6, 7, 8)), last=True)
    assert case.table[100:102] == [(1, 2, 3, 4), (5, 6, 7, 8)]
    case.strobe(expect=True)


def test_load_refused_during_walk():
    case = enabled_case()
    case.records(model.worst_movers(random.Random(3)))
    case.strobe(expect=True)
    case.write_reg(CONTROL, 0)
    assert case.load_table() is False
    case.read_reg(DISCARDED, expect=1)


def test_load_against_short_walk_is_undecided():
    case = enabled_case()
    case.strobe(expect=True)
    case.write_reg(CONTROL, 0)
    with pytest.raises(CaseError):
        case.load_table()


# REFUSED_SEEN, STATUS bit 4 of the metal-fix revision

def metal_fix_case():
    case = Case("unit", ZERO_TABLE, revision="metal_fix")
    case.start()
    return case


def refuse(case):
    case.write_reg(CONTROL, 0)
    assert not case.strobe()["accepted"]


def test_counter_rule():
    assert model.count(7, True) == 8
    assert model.count(7, False) == 7
    assert model.count(7, True, cleared=True) == 1
    assert model.count(7, False, cleared=True) == 0
    assert model.count(model.COUNTER_MAX, True) == model.COUNTER_MAX


def test_refused_seen_reads_0_after_reset():
    case = Case("unit", ZERO_TABLE, revision="metal_fix")
    case.read_reg(STATUS, expect=0)
    case.start()
    case.read_reg(STATUS, expect=0)


def test_refused_seen_from_the_access_after_a_refusal():
    case = metal_fix_case()
    refuse(case)
    case.read_reg(STATUS, expect=REFUSED_SEEN)
    assert case.lines[-1] == model.op_line(model.OP_READ_REG, 0, STATUS, FULL << 32 | REFUSED_SEEN)
    case.read_reg(STATUS, mask=REFUSED_SEEN, expect=REFUSED_SEEN)
    case.read_reg(REFUSED, expect=1)


def test_refused_seen_beside_other_status_bits():
    case = metal_fix_case()
    case.write_reg(CONTROL, 0)
    case.beat(model.load_header(100, 2))
    case.beat(model.table_word((1, 2, 3, 4)))
    case.write_reg(CONTROL, 1)
    case.strobe(expect=False)
    case.read_reg(STATUS, expect=REFUSED_SEEN | 2)
    case.beat(model.table_word((5, 6, 7, 8)), last=True)
    case.read_reg(STATUS, expect=REFUSED_SEEN)


def test_refused_seen_cleared_by_a_write_to_refused_alone():
    case = metal_fix_case()
    refuse(case)
    case.write_reg(UPDATES, 0)
    case.write_reg(DISCARDED, FULL)
    case.read_reg(STATUS, expect=REFUSED_SEEN)
    case.write_reg(REFUSED, 0x1234)
    case.read_reg(STATUS, expect=0)
    case.read_reg(REFUSED, expect=0)


def test_refused_seen_not_set_by_other_counters():
    case = metal_fix_case()
    case.beat(3 << 60, last=True)
    assert case.strobe()["accepted"]
    case.wait_idle()
    case.read_reg(DISCARDED, expect=1)
    case.read_reg(UPDATES, expect=1)
    case.read_reg(STATUS, expect=0)


def test_write_in_the_refusal_cycle_leaves_refused_seen():
    case = metal_fix_case()
    refuse(case)
    refuse(case)
    case.strobe_with_clear(REFUSED, expect=False)
    case.read_reg(REFUSED, expect=1)
    case.read_reg(STATUS, expect=REFUSED_SEEN)

    # an accepted strobe leaves nothing to count
    case.write_reg(CONTROL, 1)
    case.strobe_with_clear(REFUSED, expect=True)
    case.read_reg(REFUSED, expect=0)
    case.read_reg(STATUS, mask=REFUSED_SEEN, expect=0)
    with pytest.raises(CaseError):
        case.write("unused")


def test_clear_of_updates_in_the_refusal_cycle_leaves_refused_seen():
    case = metal_fix_case()
    case.strobe(expect=True)
    case.wait_idle()
    case.write_reg(CONTROL, 0)
    case.strobe_with_clear(UPDATES, expect=False)
    case.read_reg(UPDATES, expect=0)
    case.read_reg(REFUSED, expect=1)
    case.read_reg(STATUS, expect=REFUSED_SEEN)
    with pytest.raises(CaseError):
        case.strobe_with_clear(DISCARDED)


def test_refused_seen_cleared_by_the_core_reset():
    case = metal_fix_case()
    refuse(case)
    case.read_reg(STATUS, expect=REFUSED_SEEN)
    case.core_reset()
    case.read_reg(STATUS, expect=0)
    case.read_reg(REFUSED, expect=0)
    case.read_reg(CONTROL, expect=0)
    with pytest.raises(CaseError):
        case.write("unused")

    # the discard after reset ends at the first mover_last, and refusals count again
    case.marker()
    assert not case.strobe()["accepted"]
    case.read_reg(STATUS, expect=REFUSED_SEEN)


def test_refused_saturates_and_refused_seen_stays():
    case = metal_fix_case()
    refuse(case)
    for _ in range(model.COUNTER_MAX):
        case.strobe(expect=False)
        assert case.refused != 0
    case.read_reg(REFUSED, expect=model.COUNTER_MAX)
    case.read_reg(STATUS, expect=REFUSED_SEEN)


@pytest.mark.parametrize("revision", ["base", "extended"])
def test_other_revisions_read_bit_4_as_0(revision):
    case = Case("unit", ZERO_TABLE, revision=revision)
    case.start()
    refuse(case)
    case.read_reg(REFUSED, expect=1)
    case.read_reg(STATUS, expect=0)
    case.strobe_with_clear(REFUSED, expect=False)
    case.read_reg(STATUS, expect=0)


def test_unknown_revision():
    with pytest.raises(CaseError):
        Case("unit", ZERO_TABLE, revision="metal-fix")
