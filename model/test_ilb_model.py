# ============================================================================
# test_ilb_model.py: checks of the reference model
# ============================================================================

import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ilb_model as model


# ----------------------------------------------------------------------------
# Flow hash
# ----------------------------------------------------------------------------

def test_crc_matches_zlib():
    generator = random.Random(1)
    for _ in range(200):
        key = generator.getrandbits(128)
        assert model.crc32_key(key) == zlib.crc32(model.key_bytes(key))


def test_crc_check_value():
    assert model.crc32_bytes(b"123456789") == 0xCBF43926


def test_byte_zero_first():
    assert model.key_bytes(0x0F0E0D0C0B0A09080706050403020100) == bytes(range(16))


def test_field_split():
    fields = model.split(0xDEADBEEF)
    assert fields.set == 0x0EF
    assert fields.bank == 0x3
    assert fields.word == 0x3B
    assert fields.tag == (0xDEADBEEF >> 9) & 0x7FFF
    assert fields.flow == 0xADBEEF
    assert fields.set == (fields.word << 2) | fields.bank


# ----------------------------------------------------------------------------
# Lookup and replacement
# ----------------------------------------------------------------------------

def fields_in_set(set_index, tag):
    return model.split((tag << 9) | set_index)


def test_hit_keeps_pipe_and_refreshes():
    table = model.LaneTable()
    flow = fields_in_set(5, 100)
    first = table.lookup(flow, now=10, gap=20, grant=2)
    assert first.new_flowlet and first.pipe == 2 and first.way == 0
    second = table.lookup(flow, now=30, gap=20, grant=1)
    assert not second.new_flowlet and second.pipe == 2
    assert table.sets[5][0].time == 30


def test_gap_boundary():
    table = model.LaneTable()
    flow = fields_in_set(7, 3)
    table.lookup(flow, now=0, gap=20, grant=0)
    assert not table.lookup(flow, now=20, gap=20, grant=1).new_flowlet
    decision = table.lookup(flow, now=41, gap=20, grant=1)
    assert decision.new_flowlet and decision.pipe == 1 and decision.way == 0
    assert not decision.evicted


def test_replacement_order():
    table = model.LaneTable()
    first = fields_in_set(9, 1)
    second = fields_in_set(9, 2)
    third = fields_in_set(9, 3)
    assert table.lookup(first, now=0, gap=50, grant=0).way == 0
    assert table.lookup(second, now=1, gap=50, grant=1).way == 1

    # both live: the older one goes, counted
    decision = table.lookup(third, now=2, gap=50, grant=2)
    assert decision.new_flowlet and decision.evicted and decision.way == 0
    assert table.evictions == 1

    # the evicted flow comes back as a new flowlet and evicts the older way
    decision = table.lookup(first, now=3, gap=50, grant=3)
    assert decision.new_flowlet and decision.evicted and decision.way == 1


def test_aged_way_replaced_before_live_way():
    table = model.LaneTable()
    old = fields_in_set(11, 1)
    live = fields_in_set(11, 2)
    newcomer = fields_in_set(11, 3)
    table.lookup(old, now=0, gap=10, grant=0)
    table.lookup(live, now=15, gap=10, grant=1)
    decision = table.lookup(newcomer, now=20, gap=10, grant=2)
    assert decision.way == 0 and not decision.evicted
    assert not table.lookup(live, now=21, gap=10, grant=3).new_flowlet


def test_invalid_way_before_aged_way():
    table = model.LaneTable()
    old = fields_in_set(12, 1)
    table.lookup(old, now=0, gap=10, grant=0)
    decision = table.lookup(fields_in_set(12, 2), now=50, gap=10, grant=1)
    assert decision.way == 1 and not decision.evicted


def test_same_tag_way_reused():
    table = model.LaneTable()
    filler = fields_in_set(13, 1)
    flow = fields_in_set(13, 2)
    table.lookup(filler, now=0, gap=10, grant=0)
    table.lookup(flow, now=1, gap=10, grant=1)
    table.sets[13][0].valid = False
    decision = table.lookup(flow, now=30, gap=10, grant=2)
    assert decision.way == 1 and decision.new_flowlet


def test_equal_ages_tie_to_way_zero():
    table = model.LaneTable()
    table.sets[14][0] = model.Entry(True, 0, 1, 5)
    table.sets[14][1] = model.Entry(True, 1, 2, 5)
    assert table.lookup(fields_in_set(14, 3), now=6, gap=10, grant=2).way == 0


# ----------------------------------------------------------------------------
# Aging and the sweep
# ----------------------------------------------------------------------------

def test_wrapped_entry_reads_young_without_sweep():
    table = model.LaneTable()
    flow = fields_in_set(20, 7)
    table.lookup(flow, now=0, gap=30, grant=0)
    now = model.TIME_MODULUS + 3
    assert not table.lookup(flow, now=now % model.TIME_MODULUS, gap=30, grant=1).new_flowlet


def test_sweep_clears_before_alias():
    table = model.LaneTable()
    flow = fields_in_set(20, 7)
    table.lookup(flow, now=0, gap=30, grant=0)
    for tick in range(0, model.TIME_MODULUS + 3):
        if tick % model.SWEEP_TICKS == model.SWEEP_TICKS - 1:
            table.sweep(tick % model.TIME_MODULUS)
    now = (model.TIME_MODULUS + 3) % model.TIME_MODULUS
    assert table.lookup(flow, now=now, gap=30, grant=1).new_flowlet


def test_sweep_bound():
    worst = model.GAP_LIMIT + model.SETS * model.SWEEP_TICKS + model.SWEEP_TICKS
    assert model.SETS * model.SWEEP_TICKS == 4096
    assert worst < model.TIME_MODULUS


def test_tick_count_wraps():
    assert model.tick_count(model.TIME_MODULUS + 5, 0) == 5
    assert model.tick_count(256 * 3 + 255, 8) == 3


# ----------------------------------------------------------------------------
# Selector
# ----------------------------------------------------------------------------

def test_lone_lane_keeps_least_loaded():
    charged = [False] * 16
    charged[5] = True
    result = model.offers([0, 10, 10, 10], charged, first_lane=0)
    assert all(pipe == 0 for pipe in result)


def test_equal_loads_four_to_a_pipe():
    result = model.offers([100, 101, 101, 102], [True] * 16, first_lane=0)
    assert all(result.count(pipe) == 4 for pipe in range(4))


def test_round_order():
    charged = [False] * 16
    charged[9] = True
    charged[2] = True
    result = model.offers([4, 0, 3, 9], charged, first_lane=7)
    assert model.eligible_pipes([4, 0, 3, 9]) == [1, 2]
    assert result[9] == 1
    assert result[2] == 2
    assert result[7] == 1
    assert result[8] == 2


def test_eligible_margin():
    assert model.eligible_pipes([5, 8, 9, 5]) == [0, 1, 3]
    assert model.eligible_pipes([0, 14, 14, 14]) == [0]


def test_uncharged_lanes_continue_round():
    charged = [lane in (3, 4, 5) for lane in range(16)]
    result = model.offers([0, 1, 2, 3], charged, first_lane=3)
    assert [result[lane] for lane in (3, 4, 5)] == [0, 1, 2]
    assert [result[lane] for lane in (6, 7, 8, 9, 10)] == [3, 0, 1, 2, 3]
    assert [result[lane] for lane in (0, 1, 2)] == [1, 2, 3]


def test_start_lane_wraps():
    result = model.offers([0, 0, 9, 0], [False] * 16, first_lane=14)
    assert model.eligible_pipes([0, 0, 9, 0]) == [0, 1, 3]
    assert result[14] == 0 and result[15] == 1 and result[0] == 3 and result[1] == 0
    assert result[13] == 0


def test_eligible_boundary():
    assert model.eligible_pipes([10, 13, 14, 40]) == [0, 1]
    result = model.offers([10, 13, 14, 40], [False] * 16, first_lane=0)
    assert result == [0, 1] * 8


def test_selector_idle_start_spreads():
    selector = model.Selector()
    first = selector.cycle([0] * 4, [False] * 16)
    assert all(first.count(pipe) == 4 for pipe in range(4))
    assert selector.pending == [0, 0, 0, 0]
    assert selector.start == 1


def test_selector_charges_refunds_and_late_charges():
    selector = model.Selector()
    charged = [lane == 0 for lane in range(16)]
    offered = selector.cycle([0] * 4, charged)
    assert offered[0] == 0 and selector.pending == [1, 0, 0, 0]

    # the charge counts in the next cycle's loads
    second = selector.cycle([0, 0, 0, 0], [False] * 16)
    assert second[1] == 0
    for _ in range(2):
        selector.cycle([0] * 4, [False] * 16)

    # lane 0 left its charged offer unused; lane 5 used an uncharged one
    used = [lane == 5 for lane in range(16)]
    selector.cycle([0] * 4, [False] * 16, used=used)
    assert selector.pending[0] == 0
    assert selector.pending[offered[5]] == 1 and sum(selector.pending) == 1

    # the descriptor reaches the occupancy and the grant retires
    retired = [0] * 4
    retired[offered[5]] = 1
    selector.cycle([0] * 4, [False] * 16, retired=retired)
    assert selector.pending == [0, 0, 0, 0]


def test_selector_lone_lane_near_least():
    selector = model.Selector()
    occupancy = [20, 0, 30, 30]
    charged = [lane == 7 for lane in range(16)]
    for _ in range(24):
        loads = selector.loads(occupancy)
        offered = selector.cycle(occupancy, charged, used=charged)
        assert loads[offered[7]] <= min(loads) + 3
    assert selector.pending == [4, 20, 0, 0]


def test_least_loaded_ties_low():
    assert model.least_loaded([3, 1, 1, 2]) == 1


# ----------------------------------------------------------------------------
# Occupancy and words
# ----------------------------------------------------------------------------

def test_occupancy_reporting_delay():
    pipe = model.PipeOccupancy(drain=0)
    reported = [pipe.step(placed) for placed in (4, 0, 0, 0)]
    assert reported == [0, 0, 4, 4]


def test_occupancy_drains():
    pipe = model.PipeOccupancy(drain=4)
    reported = [pipe.step(placed) for placed in (8, 0, 0, 0, 0)]
    assert reported == [0, 0, 4, 0, 0]


def test_valid_bits():
    assert model.valid_bits_legal(0b0111)
    assert not model.valid_bits_legal(0b0101)
    assert not model.valid_bits_legal(0b1000)


def test_ready_lead():
    history = [0b0000] * 4 + [0b0100] + [0] * 10
    assert model.ready_allows(history, 2, 12)
    assert not model.ready_allows(history, 2, 11)
    assert not model.ready_allows(history, 1, 12)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def test_descriptors_per_cycle_window():
    slots = {cycle: 16 for cycle in range(100, 100 + 512 + 4096)}
    slots[100 + 512 + 4096] = 16
    assert model.descriptors_per_cycle(slots, first_transfer=100) == 16.0
    slots[700] = 12
    assert model.descriptors_per_cycle(slots, first_transfer=100) == pytest.approx(16 - 4 / 4096)


def test_lane_to_pipe_cycles():
    assert model.lane_to_pipe_cycles({1: 10, 2: 11}, {1: 22, 2: 29}) == 18


def test_occupancy_to_choice_cycles():
    decisions = [(98, 0), (101, 0), (104, 0), (105, 1), (106, 1), (205, 2), (207, 3)]
    assert model.occupancy_to_choice_cycles([(100, 1), (200, 3)], decisions) == 7
    with pytest.raises(ValueError):
        model.occupancy_to_choice_cycles([(300, 2)], decisions)
