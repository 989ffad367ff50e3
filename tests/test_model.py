# Model self-test

import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import ulmac_cycle
from ulmac_cycle import CycleModel
from ulmac_mac import (build_lte_block, build_nr_block, lte_fits, parse_lte_block,
                       parse_nr_block)
from ulmac_model import (DECERR, LTE, NR, OKAY, SLVERR, ChannelConfig, Ulmac,
                         encode_grant)

A10 = bytes([0xA0 + k % 16 for k in range(10)])
B20 = bytes([0xB0 + k % 16 for k in range(20)])


def check_lte(sdus, size, expected):
    block = build_lte_block(sdus, size)
    assert block == bytes(expected), f"got {block.hex()} expected {bytes(expected).hex()}"
    assert parse_lte_block(block) == sdus


# NR blocks

def test_nr_length_255_with_padding():
    data = bytes(range(255))
    expected = [0x05, 0xFF] + list(data) + [0x3F, 0x00, 0x00]
    assert build_nr_block([(5, data)], 260) == bytes(expected)
    assert parse_nr_block(bytes(expected)) == [(5, data)]


def test_nr_length_256_exact():
    data = bytes(k & 0xFF for k in range(256))
    expected = [0x45, 0x01, 0x00] + list(data)
    assert build_nr_block([(5, data)], 259) == bytes(expected)
    assert parse_nr_block(bytes(expected)) == [(5, data)]


def test_nr_two_sdus_one_padding_byte():
    expected = [0x01, 0x0A] + list(A10) + [0x3E, 0x14] + list(B20) + [0x3F]
    assert build_nr_block([(1, A10), (62, B20)], 35) == bytes(expected)
    assert parse_nr_block(bytes(expected)) == [(1, A10), (62, B20)]


def test_nr_refuses_overflow():
    try:
        build_nr_block([(1, A10)], 11)
    except ValueError:
        return
    raise AssertionError("a 12-byte subPDU was put into 11 bytes")


# LTE blocks

def test_lte_remainder_0():
    check_lte([(3, A10), (4, B20)], 33, [0x23, 0x0A, 0x04] + list(A10 + B20))


def test_lte_remainder_1():
    check_lte([(3, A10), (4, B20)], 34, [0x3F, 0x23, 0x0A, 0x04] + list(A10 + B20))


def test_lte_remainder_2():
    check_lte([(3, A10), (4, B20)], 35, [0x3F, 0x3F, 0x23, 0x0A, 0x04] + list(A10 + B20))


def test_lte_remainder_3():
    check_lte([(3, A10), (4, B20)], 36, [0x23, 0x0A, 0x24, 0x14, 0x1F] + list(A10 + B20) + [0x00])


def test_lte_no_sdu():
    check_lte([], 4, [0x1F, 0x00, 0x00, 0x00])


def test_lte_long_subheader():
    data = bytes(200)
    check_lte([(7, data), (2, A10)], 220, [0x27, 0x80, 0xC8, 0x22, 0x0A, 0x1F] + list(data + A10) + [0x00] * 4)


def test_lte_fit_rule():
    assert lte_fits([10], 20, 33)
    assert not lte_fits([10], 20, 32)
    assert not lte_fits([1] * 32, 1, 1000)


# functional reference

def split_bearer_model():
    model = Ulmac()
    model.configure_channel(0, enable=True, nr_allowed=True, lte_allowed=True, primary_lte=True,
                            nr_lcid=9, lte_lcid=5, ring_base=0, ring_size=256, thresh=0)
    return model


def test_model_both_legs_one_cycle():
    model = split_bearer_model()
    pdus = [bytes([k]) * 100 for k in range(4)]
    for pdu in pdus:
        assert model.write_pdu(0, pdu)
    model.grant(NR, encode_grant(102, harq=1))
    model.grant(LTE, encode_grant(101, harq=2))
    blocks = {block.leg: block for block in model.run()}
    assert parse_lte_block(blocks[LTE].data) == [(5, pdus[0])]
    assert parse_nr_block(blocks[NR].data) == [(9, pdus[1])]


def test_model_drops_and_registers():
    model = split_bearer_model()
    assert model.write_register(0x110, 0 | 100 << 16) == SLVERR
    assert model.write_register(0x300, 1) == DECERR
    assert model.write_register(0x000, 1) == SLVERR
    assert model.write_pdu(12, bytes(10))
    assert model.beat(bytes(32), first=False, last=True, nbytes=4)
    assert model.write_pdu(0, bytes(2048))
    assert model.read_register(0x010) == (3, OKAY)


def test_model_room_and_free_words():
    model = split_bearer_model()
    count = 0
    while model.write_pdu(0, bytes(2000)):
        count += 1
    free = model.read_register(0x11C)[0] >> 8 & 0x7FF
    assert count == 4 and free == 256 - 250


# cycle model

def test_cycle_model_latency_and_bytes():
    configs = [ChannelConfig(enable=True, nr_allowed=True, lte_allowed=True, nr_lcid=1, lte_lcid=1,
                             ring_base=0, ring_size=512)] + [ChannelConfig() for _ in range(11)]
    model = CycleModel(configs)
    for k in range(20):
        assert model.preload(0, bytes((k * 7 + n) & 0xFF for n in range(50 + 13 * k)))
    pending = {NR: [1000], LTE: [900]}
    for leg in (NR, LTE):
        model.grant_source[leg] = lambda m, leg=leg: pending[leg].pop() if pending[leg] else None
    model.run(200)
    assert model.bad_blocks == 0
    assert [len(model.blocks_done[leg]) for leg in (NR, LTE)] == [1, 1]
    assert model.first_word[NR][0][1] == 12


# A 2047-byte SDU stops the LTE data at the buffer, so the header needs all 29 entries behind
# the word planner's queue in the list: 30 entries finish the block and 28 never do.
def test_cycle_model_lte_list_depth():
    depth = ulmac_cycle.LIST_ENTRIES[LTE]
    finished = {}
    try:
        for entries in (28, 30):
            ulmac_cycle.LIST_ENTRIES[LTE] = entries
            configs = [ChannelConfig(enable=True, lte_allowed=True, lte_lcid=1, ring_base=0, ring_size=512)]
            model = CycleModel(configs + [ChannelConfig() for _ in range(11)])
            assert model.preload(0, bytes(k & 0xFF for k in range(2047)))
            for k in range(31):
                assert model.preload(0, bytes([k]))
            pending = [10000]
            model.grant_source[LTE] = lambda m: pending.pop() if pending else None
            model.run(2000)
            assert model.bad_blocks == 0
            finished[entries] = [len(block.sdus) for block in model.blocks_done[LTE]]
    finally:
        ulmac_cycle.LIST_ENTRIES[LTE] = depth
    assert finished == {28: [], 30: [32]}, finished


def main():
    failures = 0
    passes = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            passes += 1
            print(f"PASS {name}", flush=True)
        except Exception:
            failures += 1
            print(f"FAIL {name}", flush=True)
            traceback.print_exc()
    print(f"{passes} passed, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
