"""Directed tests of the reference model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.phv_model import (  # noqa: E402
    CONTAINERS, EGRESS, INGRESS, TILES, Head, PhvTop, Slot, Tile, bypass_selects,
    pack_phv, unpack_phv)


def numbered_phv(base):
    return tuple(base + i for i in range(CONTAINERS))


def run_tile(tile, slots, cycles, res_data=None, cfg=None):
    """Drive slots[n] at the west pins in cycle n (idle afterwards) and collect outputs."""
    outputs = []
    for cycle in range(cycles):
        phv_in = slots[cycle] if cycle < len(slots) else Slot()
        res = res_data(cycle) if res_data else None
        outputs.append(tile.step(phv_in, cycle + 1, res, cfg.get(cycle) if cfg else None))
    return outputs


# Reset state and latency

def test_reset_tile_passes_phvs_unchanged():
    tile = Tile()
    first = numbered_phv(0x1000)
    second = numbered_phv(0x2000)
    results = lambda cycle: (0xDEADBEEF,) * 8
    out = run_tile(tile, [Slot(True, INGRESS, first), Slot(True, EGRESS, second)], 12, results)

    assert out[7].phv_out == Slot(True, INGRESS, first)
    assert out[8].phv_out == Slot(True, EGRESS, second)
    assert out[2].opd_data == (0x1000,) * 16
    assert out[3].opd_data == (0x2000,) * 16
    assert [o.byp_sel for o in out] == [0] * 12


def test_tile_latencies():
    tile = Tile(num_columns=4)
    tile.maps.write(0x20, 0x10)
    phv = numbered_phv(0x100)
    slots = [Slot(), Slot(), Slot(), Slot(True, INGRESS, phv)]
    out = run_tile(tile, slots, 14, lambda cycle: (0xA000 + cycle, 0))

    assert [o.opd_valid for o in out].index(True) == 5
    assert sum(o.opd_valid for o in out) == 1
    assert [o.phv_out.valid for o in out].index(True) == 10
    assert sum(o.phv_out.valid for o in out) == 1

    # Results are sampled while the slot is at c5 (cycle 8 here)
    assert out[10].phv_out.data[0] == 0xA008
    assert out[10].phv_out.data[1:] == phv[1:]


def test_payload_two_cycles_per_tile():
    tile = Tile()
    out = [tile.step(pay_in=0x5A00 + cycle) for cycle in range(8)]
    assert [o.pay_out for o in out] == [0, 0, 0x5A00, 0x5A01, 0x5A02, 0x5A03, 0x5A04, 0x5A05]


def test_top_payload_sixteen_cycles():
    top = PhvTop()
    out = [top.step(pay_in=(1 << 639) | cycle) for cycle in range(20)]
    assert [o.pay_out for o in out[:16]] == [0] * 16
    assert out[16].pay_out == (1 << 639)
    assert out[19].pay_out == (1 << 639) | 3


def test_num_columns_range():
    for bad in (2, 5, 20):
        with pytest.raises(ValueError):
            Tile(num_columns=bad)
    assert Tile(num_columns=18).result_columns == 9


# Crossbar

def test_crossbar_selects_per_thread():
    tile = Tile(num_columns=4)
    for column, source in enumerate((19, 20, 3, 31)):
        tile.maps.write(column, source)
    for column, source in enumerate((0, 1, 18, 2)):
        tile.maps.write(0x40 + column, source)
    phv = numbered_phv(0xC0DE0000)
    out = run_tile(tile, [Slot(True, INGRESS, phv), Slot(True, EGRESS, phv)], 5)

    assert (out[2].opd_valid, out[2].opd_thread) == (True, INGRESS)
    assert out[2].opd_data == (0xC0DE0013, 0, 0xC0DE0003, 0)
    assert (out[3].opd_valid, out[3].opd_thread) == (True, EGRESS)
    assert out[3].opd_data == (0xC0DE0000, 0xC0DE0001, 0xC0DE0012, 0xC0DE0002)


def test_idle_slots_hold_data_outputs():
    tile = Tile(num_columns=4)
    tile.maps.write(0, 7)
    phv = numbered_phv(0x70)
    out = run_tile(tile, [Slot(True, INGRESS, phv), Slot(False, EGRESS, numbered_phv(0x900))], 10)

    assert (out[3].opd_valid, out[3].opd_thread) == (False, EGRESS)
    assert out[3].opd_data == (0x77, 0x70, 0x70, 0x70)
    assert out[8].phv_out == Slot(False, EGRESS, phv)
    assert out[9].phv_out == Slot(False, INGRESS, phv)


# Writeback merge

def test_merge_none_enable_and_out_of_range_column():
    tile = Tile(num_columns=4)
    tile.maps.write(0x20 + 0, 0x11)
    tile.maps.write(0x20 + 5, 0x10)
    tile.maps.write(0x20 + 7, 0x12)
    tile.maps.write(0x20 + 8, 0x1F)
    tile.maps.write(0x20 + 9, 0x01)
    phv = numbered_phv(0x5000)
    results = lambda cycle: (0xAAAA0000, 0xBBBB1111)
    out = run_tile(tile, [Slot(True, INGRESS, phv), Slot(True, EGRESS, phv)], 10, results)

    expected = list(phv)
    expected[0] = 0xBBBB1111
    expected[5] = 0xAAAA0000
    assert out[7].phv_out == Slot(True, INGRESS, tuple(expected))
    assert out[7].phv_out.data[7] == 0x5007
    assert out[7].phv_out.data[8] == 0x5008
    assert out[7].phv_out.data[9] == 0x5009
    assert out[8].phv_out == Slot(True, EGRESS, phv)


# Dependency checker

def test_bypass_previous_and_one_before():
    assert bypass_selects([(0, 5), (1, 5), (0, 5)]) == [0b00, 0b00, 0b01]
    assert bypass_selects([(0, 5), (1, 9), (0, 6), (1, 9), (0, 5)]) == [0, 0, 0, 0b01, 0b10]
    assert bypass_selects([(0, 5), (0, 6), (0, 7)]) == [0, 0, 0]


def test_bypass_youngest_match_wins():
    assert bypass_selects([(0, 5), (1, 0), (0, 5), (1, 0), (0, 5)]) == [0, 0, 0b01, 0b01, 0b01]
    assert bypass_selects([(1, 3), (1, 4), (1, 3), (1, 3)]) == [0, 0, 0b10, 0b01]


def test_bypass_idle_slots_enter_history_empty():
    assert bypass_selects([(0, 5), (0, None), (0, 5)]) == [0, 0, 0b10]
    assert bypass_selects([(0, 5), (0, None), (0, None), (0, 5)]) == [0, 0, 0, 0]
    assert bypass_selects([(0, None), (0, None), (0, 0)]) == [0, 0, 0]


def test_tile_bypass_from_index_container():
    tile = Tile(num_columns=4)
    tile.maps.write(0x3F, 0x103)
    tile.maps.write(0x7F, 0x116)

    def phv(index):
        data = list(numbered_phv(0x300))
        data[3] = index
        return tuple(data)

    slots = [
        Slot(True, INGRESS, phv(0xFFFF0005)),
        Slot(True, EGRESS, phv(0x00000005)),
        Slot(True, INGRESS, phv(0x00010005)),
        Slot(False, EGRESS, phv(0)),
        Slot(True, INGRESS, phv(0x00000006)),
        Slot(True, EGRESS, phv(0x12345678)),
        Slot(True, INGRESS, phv(0x00000005)),
        Slot(True, EGRESS, phv(0)),
    ]
    out = run_tile(tile, slots, 11)

    # Thread 1 names container 22, which reads as index 0 for every slot
    assert [o.byp_sel for o in out[2:10]] == [0b00, 0b00, 0b01, 0b00, 0b00, 0b10, 0b10, 0b01]

    tile.maps.write(0x7F, 0x016)
    out = run_tile(tile, [Slot(True, EGRESS, phv(0))], 4)
    assert out[2].byp_sel == 0b00


def test_index_write_keeps_history():
    tile = Tile(num_columns=4)
    tile.maps.write(0x3F, 0x103)

    def phv(third, fifth):
        data = list(numbered_phv(0x500))
        data[3] = third
        data[5] = fifth
        return tuple(data)

    gap = Slot(False, EGRESS)
    run_tile(tile, [Slot(True, INGRESS, phv(7, 9)), gap, Slot(True, INGRESS, phv(8, 9)), gap], 4)

    # The history still holds the indices read from container 3
    tile.maps.write(0x3F, 0x105)
    out = run_tile(tile, [Slot(True, INGRESS, phv(1, 8)), gap, Slot(True, INGRESS, phv(2, 7))], 6)
    assert [out[2].byp_sel, out[4].byp_sel] == [0b01, 0b00]


# Map writes

def test_source_map_write_takes_effect_from_next_slot():
    tile = Tile(num_columns=4)
    phv = numbered_phv(0x40)
    out = [tile.step(Slot(True, INGRESS, phv))]
    tile.maps.write(0x00, 1)
    out += run_tile(tile, [Slot(True, INGRESS, phv)], 4)

    assert out[2].opd_data == (0x40, 0x40, 0x40, 0x40)
    assert out[3].opd_data == (0x41, 0x40, 0x40, 0x40)


def test_result_map_used_at_c5():
    tile = Tile(num_columns=4)
    first = numbered_phv(0x100)
    second = numbered_phv(0x200)
    slots = [Slot(True, INGRESS, first), Slot(True, INGRESS, second)]
    out = []
    for cycle in range(10):
        phv_in = slots[cycle] if cycle < 2 else Slot()
        out.append(tile.step(phv_in, res_data=(0xFEED, 0)))
        if cycle == 5:
            tile.maps.write(0x20 + 2, 0x10)

    assert out[7].phv_out.data[2] == 0x102
    assert out[8].phv_out.data[2] == 0xFEED


def test_cfg_bus_timing():
    tile = Tile(num_columns=4)
    phv = numbered_phv(0x60)
    cfg = {
        0: (True, 0x00, 0xFFFFFFE5),
        3: (False, 0x00, 0),
        6: (True, 0x3F, 0xFFFF010A),
        7: (False, 0x3F, 0),
    }
    slots = [Slot(True, INGRESS, phv)] * 3
    out = run_tile(tile, slots, 10, cfg=cfg)

    assert out[3].opd_data[0] == 0x60
    assert out[4].opd_data[0] == 0x65
    assert [o.cfg_rdata for o in out] == [0, 0, 0, 0, 0, 0x05, 0, 0, 0, 0x10A]


# Head

def offer_every_cycle(head, cycles, thread=INGRESS):
    """Offer numbered PHVs on one thread every cycle; return ready per cycle and the slots."""
    readies, slots, sent = [], [], 0
    for _ in range(cycles):
        ready = head.ready[thread]
        readies.append(ready)
        slots.append(head.slot)
        offers = [(False, None), (False, None)]
        offers[thread] = (True, numbered_phv(0x1000 * (sent + 1)))
        head.clock(offers)
        sent += ready
    return readies, slots


def test_skid_order_and_registered_ready():
    head = Head()
    readies, slots = offer_every_cycle(head, 12)

    assert readies == [False, True, True, True, False, True, False, True, False, True, False, True]
    assert head.ready[EGRESS] is True
    valid = [(cycle, slot.data[0]) for cycle, slot in enumerate(slots) if slot.valid]
    assert valid == [(3, 0x1000), (5, 0x2000), (7, 0x3000), (9, 0x4000), (11, 0x5000)]


def test_slot_alternation_ingress_first():
    head = Head()
    threads, valid = [], []
    for _ in range(8):
        threads.append(head.slot.thread)
        valid.append(head.slot.valid)
        head.clock([(True, numbered_phv(0x10)), (True, numbered_phv(0x20))])

    assert threads[1:] == [INGRESS, EGRESS, INGRESS, EGRESS, INGRESS, EGRESS, INGRESS]
    assert valid == [False, False, False, True, True, True, True, True]
    assert head.slot.thread == EGRESS


# Top

def test_tail_offers_each_phv_once():
    top = PhvTop()
    top.step()
    phv = numbered_phv(0xABC00)
    out = [top.step(par_valid=True, par_phv=phv)]
    out += [top.step() for _ in range(70)]

    ingress = [cycle + 1 for cycle, o in enumerate(out) if o.dep_ing_valid]
    assert ingress == [60]
    assert not any(o.dep_egr_valid for o in out)
    assert out[59].dep_ing_phv == phv
    assert out[70].dep_ing_phv == phv
    assert [cycle + 1 for cycle, o in enumerate(out) if any(o.opd_valid)] == [5 + 7 * k for k in range(TILES)]


def test_top_egress_latency():
    top = PhvTop()
    top.step()
    phv = numbered_phv(0x777)
    out = [top.step(tm_valid=True, tm_phv=phv)] + [top.step() for _ in range(70)]
    assert [cycle + 1 for cycle, o in enumerate(out) if o.dep_egr_valid] == [61]
    assert out[60].dep_egr_phv == phv


def test_register_port_map():
    top = PhvTop()
    assert top.read(0x0000) == 0x00140810
    top.write(0x0000, 0)
    assert top.read(0x0000) == 0x00140810
    for address in (0x0001, 0x0FFF, 0x9000, 0xF000, 0x1100, 0x1010, 0x1034, 0x1080):
        top.write(address, 0xFFFFFFFF)
        assert top.read(address) == 0
    assert top.read(0x1000) == 0

    assert top.access(True, 0x1000, 0xFFFFFFF3) == 0
    top.write(0x2060, 0xFF)
    top.write(0x803F, 0xFFFFFFFF)
    top.write(0x1040, 0x4)
    assert top.read(0x1000) == 0x13
    assert top.read(0x2060) == 0x1F
    assert top.read(0x803F) == 0x11F
    assert top.read(0x1040) == 0x04
    assert top.read(0x2000) == 0
    assert top.tiles[1].maps.result_enable[EGRESS][0] is True
    assert top.tiles[7].maps.index_source[INGRESS] == 0x1F

    top.reset()
    assert top.read(0x1000) == 0
    assert top.read(0x803F) == 0


def test_register_write_reaches_traffic():
    top = PhvTop(num_columns=4)
    top.write(0x4002, 5)
    phv = numbered_phv(0x900)
    out = [top.step(par_valid=True, par_phv=phv) if cycle == 1 else top.step() for cycle in range(30)]
    assert out[5 + 14].opd_data[2] == (0x900,) * 4
    assert out[5 + 21].opd_data[3] == (0x900, 0x900, 0x905, 0x900)


def test_workload_matches_functional_flow():
    rng = random.Random(7)
    columns = 16
    top = PhvTop(columns)
    for tile in range(TILES):
        for thread in (INGRESS, EGRESS):
            base = 0x1000 * (tile + 1) + 0x40 * thread
            for column in range(columns):
                top.write(base + column, rng.randrange(32))
            for container in range(CONTAINERS):
                top.write(base + 0x20 + container, rng.randrange(32))

    def action(operands):
        return [(operands[2 * m] + operands[2 * m + 1] + 1) & 0xFFFFFFFF for m in range(columns // 2)]

    def expected(phv, thread):
        for tile in top.tiles:
            maps = tile.maps
            operands = [phv[s] if s < CONTAINERS else 0 for s in maps.source[thread]]
            results = action(operands)
            phv = tuple(results[c] if e and c < columns // 2 else x for x, e, c in
                        zip(phv, maps.result_enable[thread], maps.result_column[thread]))
        return phv

    sent = {INGRESS: [], EGRESS: []}
    received = {INGRESS: [], EGRESS: []}
    pending = {}
    cycles = 600
    for cycle in range(cycles):
        offers = {t: tuple(rng.getrandbits(32) for _ in range(CONTAINERS)) for t in (INGRESS, EGRESS)}
        res_data = [action(pending[(k, cycle)]) if (k, cycle) in pending else None for k in range(TILES)]
        out = top.step(True, offers[INGRESS], True, offers[EGRESS], rng.getrandbits(640), res_data)
        for k in range(TILES):
            if out.opd_valid[k]:
                pending[(k, cycle + 3)] = out.opd_data[k]
        for thread, accepted in zip((INGRESS, EGRESS), (out.par_ready, out.tm_ready)):
            if accepted:
                sent[thread].append(offers[thread])
        if out.dep_ing_valid:
            received[INGRESS].append(out.dep_ing_phv)
        if out.dep_egr_valid:
            received[EGRESS].append(out.dep_egr_phv)

    for thread in (INGRESS, EGRESS):
        assert len(received[thread]) == (cycles - 62) // 2 + 1
        assert received[thread] == [expected(p, thread) for p in sent[thread][:len(received[thread])]]
        assert received[thread][0] != sent[thread][0]


def test_pack_round_trip():
    phv = numbered_phv(0xF0000000)
    value = pack_phv(phv)
    assert value & 0xFFFFFFFF == 0xF0000000
    assert value >> 608 == 0xF0000013
    assert unpack_phv(value) == phv
