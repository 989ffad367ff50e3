#!/usr/bin/env python3
# Dibble-ULMAC model figures

import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ulmac_cycle import CycleModel
from ulmac_mac import lte_full_size, nr_cost
from ulmac_model import LEG_NAMES, LTE, NR, NUM_CHANNELS, STORE_WORDS, ChannelConfig

SEED = 1
WORKLOAD_GRANT = (4096, 16384)
WORKLOAD_PDU = (64, 1500)
RUN_MARGIN = 60
STREAM_SDUS = 32
STREAM_LENGTHS = list(range(12, 65, 2)) + [72, 80, 96, 112, 128, 160, 200, 256, 300, 400, 512, 600, 800, 1000, 1200, 1500]
DEPTHS = (8, 12, 16)
WORKERS = 2


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def one_channel(split=True):
    config = ChannelConfig(enable=True, nr_allowed=True, lte_allowed=split, nr_lcid=1, lte_lcid=1,
                           ring_base=0, ring_size=STORE_WORDS, thresh=0)
    return [config] + [ChannelConfig() for _ in range(NUM_CHANNELS - 1)]


def exact_size(leg, length, count):
    if leg == NR:
        return count * nr_cost(length)
    return (count - 1) * lte_full_size(length) + 1 + count * length


def fill(model, channel, length, rng):
    while model.preload(channel, bytes(rng.getrandbits(8) for _ in range(length))):
        pass


# grant to first word

def latency(leg, count, length=64):
    model = CycleModel(one_channel())
    fill(model, 0, length, random.Random(SEED))
    pending = [exact_size(leg, length, count)]
    model.grant_source[leg] = lambda m: pending.pop() if pending else None
    model.run(100)
    assert model.bad_blocks == 0
    return model.first_word[leg][0][1]


# sustained workload

def workload(channels=12, cycles=1000, depth=12, seed=SEED, forget_on_write=False):
    rng = random.Random(seed)
    size = STORE_WORDS // channels
    configs = []
    for c in range(NUM_CHANNELS):
        kind = c % 4
        configs.append(ChannelConfig(
            enable=c < channels, nr_allowed=kind != 1, lte_allowed=kind != 0, primary_lte=kind == 3,
            priority=kind, nr_lcid=c + 1, lte_lcid=c + 1, pbr=256, bsd=8192,
            ring_base=size * c if c < channels else 0, ring_size=size if c < channels else 0, thresh=4096))
    model = CycleModel(configs, prefetch_depth=depth, lcp_tick=64, forget_on_write=forget_on_write)

    def pdu():
        return bytes(rng.getrandbits(8) for _ in range(rng.randint(*WORKLOAD_PDU)))

    for c in range(channels):
        while model.preload(c, pdu()):
            pass
    stored = sum(ch.used_words(ch.wr_ptr, ch.wr_index) for ch in model.channels)

    # offer PDUs to a channel with room, picked at random
    def source(m):
        candidates = [c for c in range(channels) if m.channels[c].input_room()]
        if not candidates:
            return None
        return rng.choice(candidates), pdu()

    model.pdu_source = source
    for leg in (NR, LTE):
        model.grant_source[leg] = lambda m: rng.randint(*WORKLOAD_GRANT)
    model.run(cycles + RUN_MARGIN)
    assert model.bad_blocks == 0

    # count from the edge at which both outputs have accepted a word
    start = max(model.accepted[leg][0][0] for leg in (NR, LTE))
    window = range(start + 1, start + 1 + cycles)
    content = [sum(1 for t, c in model.accepted[leg] if c and t in window) for leg in (NR, LTE)]
    words = [sum(1 for t, _ in model.accepted[leg] if t in window) for leg in (NR, LTE)]
    return {
        "figure": round(sum(content) * 1000 / cycles),
        "stored": stored,
        "idle": [cycles - w for w in words],
        "padding": [w - c for w, c in zip(words, content)],
        "collisions": model.collisions,
        "extra_steps": model.extra_steps,
    }


# streaming of short PDUs from one channel

def stream(length, mode, depth):
    legs = {"nr": [NR], "lte": [LTE], "split": [NR, LTE]}[mode]
    model = CycleModel(one_channel(), prefetch_depth=depth)
    fill(model, 0, length, random.Random(length))
    for leg in legs:
        size = exact_size(leg, length, STREAM_SDUS)
        model.grant_source[leg] = lambda m, size=size: size
    model.run(1400)
    assert model.bad_blocks == 0

    result = {"gaps": [], "rate": [], "collisions": 0, "extra_steps": 0, "early_closes": 0}
    for leg in legs:
        times = [t for t, c in model.accepted[leg] if c]
        span = times[-1] - times[0] + 1
        result["gaps"].append(span - len(times))
        result["rate"].append(len(times) / span)
        result["collisions"] += model.collisions[leg]
        result["extra_steps"] += model.extra_steps[leg]
        result["early_closes"] += model.early_closes[leg]
    return length, mode, depth, result


def stream_job(args):
    return stream(*args)


def shortest_streaming(results, mode, depth):
    shortest = None
    for length in reversed(STREAM_LENGTHS):
        if any(results[length, mode, depth]["gaps"]):
            break
        shortest = length
    return shortest


# PDU input write rate

def input_rate(lengths, count=24):
    model = CycleModel(one_channel(split=False))
    rng = random.Random(SEED)
    issued = [0]
    written = [0]

    def source(m):
        if issued[0] == count:
            return None
        issued[0] += 1
        length = rng.randint(*lengths)
        written[0] += length
        return 0, bytes(rng.getrandbits(8) for _ in range(length))

    model.pdu_source = source
    while issued[0] < count or model.input_ops:
        model.cycle()
    return written[0] / model.t


# PDUs that trickle into an idle leg

def trickle(forget_on_write):
    configs = [ChannelConfig(enable=True, nr_allowed=True, nr_lcid=1, ring_base=0, ring_size=132)]
    configs += [ChannelConfig() for _ in range(NUM_CHANNELS - 1)]
    model = CycleModel(configs, forget_on_write=forget_on_write)
    rng = random.Random(SEED)

    def source(m):
        if m.t % 40:
            return None
        return 0, bytes(rng.getrandbits(8) for _ in range(rng.randint(40, 100)))

    model.pdu_source = source
    model.grant_source[NR] = lambda m: 200
    model.run(4000)
    return model.bad_blocks, sum(1 for block in model.blocks_done[NR] if block.sdus)


def main():
    start = time.time()

    # latency
    print("latency: one channel of 64-byte PDUs, blocks filled exactly", flush=True)
    for leg in (NR, LTE):
        for count in (1, 3, 16):
            figure(f"latency_{LEG_NAMES[leg]}_{count}sdu", latency(leg, count))

    # workload
    print(f"workload: seed {SEED}, PDUs {WORKLOAD_PDU[0]}..{WORKLOAD_PDU[1]} bytes, "
          f"grants {WORKLOAD_GRANT[0]}..{WORKLOAD_GRANT[1]} bytes, window after both first words", flush=True)
    for channels, cycles in ((12, 1000), (12, 500), (4, 1000), (4, 500)):
        result = workload(channels, cycles)
        print(f"  {channels} channels, {cycles} cycles: stored {result['stored']} words, "
              f"idle {result['idle']}, padding {result['padding']}, collisions {result['collisions']}, "
              f"extra steps {result['extra_steps']}", flush=True)
        figure(f"words_per_kcycle_{channels}ch_{cycles}", result["figure"])
    seeds = [workload(12, 500, seed=seed)["figure"] for seed in range(1, 16)]
    figure("words_per_kcycle_12ch_500_seeds1to15", f"{min(seeds)}..{max(seeds)}")
    figure("words_per_kcycle_12ch_500_seeds1to15_mean", f"{sum(seeds) / len(seeds):.1f}")
    figure("words_per_kcycle_12ch_500_depth8", workload(12, 500, depth=8)["figure"])
    figure("words_per_kcycle_12ch_500_forget_word", workload(12, 500, forget_on_write=True)["figure"])
    figure("words_per_kcycle_12ch_500_forget_bank", workload(12, 500, forget_on_write="bank")["figure"])

    # streaming threshold
    print(f"streaming: one channel, blocks of {STREAM_SDUS} SDUs, lengths {STREAM_LENGTHS[0]}..{STREAM_LENGTHS[-1]}", flush=True)
    jobs = [(length, mode, depth) for depth in DEPTHS for mode in ("nr", "lte", "split") for length in STREAM_LENGTHS]
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        results = {(length, mode, depth): result for length, mode, depth, result in pool.map(stream_job, jobs, chunksize=8)}
    for depth in DEPTHS:
        for mode in ("nr", "lte", "split"):
            shortest = shortest_streaming(results, mode, depth)
            figure(f"stream_min_bytes_{mode}_depth{depth}", shortest if shortest is not None else "none")
            below = STREAM_LENGTHS[STREAM_LENGTHS.index(shortest) - 1] if shortest not in (None, STREAM_LENGTHS[0]) else None
            if below is not None:
                result = results[below, mode, depth]
                print(f"  {mode} depth {depth} at {below} bytes: gaps {result['gaps']}, collisions {result['collisions']}, "
                      f"extra steps {result['extra_steps']}, early closes {result['early_closes']}", flush=True)
        worst = min(min(results[length, "split", depth]["rate"]) for length in STREAM_LENGTHS if length >= 64)
        figure(f"stream_split_worst_rate_64up_depth{depth}", f"{worst:.3f}")
    for length in (16, 24, 32, 64, 200):
        result = results[length, "split", 12]
        print(f"  split depth 12 at {length} bytes: rates {[round(r, 3) for r in result['rate']]}, "
              f"collisions {result['collisions']}, extra steps {result['extra_steps']}", flush=True)

    # input rate
    print("input: back-to-back PDUs into one ring", flush=True)
    for lengths in ((100, 100), (1500, 1500), WORKLOAD_PDU):
        name = "_".join(str(n) for n in sorted(set(lengths)))
        figure(f"input_bytes_per_cycle_{name}", f"{input_rate(lengths):.1f}")

    # held words
    print("trickle: one PDU every 40 cycles into a leg with 200-byte grants", flush=True)
    for forget, name in ((False, "as_planned"), (True, "forget_word"), ("bank", "forget_bank")):
        bad, total = trickle(forget)
        figure(f"trickle_bad_blocks_{name}", f"{bad}/{total}")

    print(f"done in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
