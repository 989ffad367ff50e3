# Dibble-ULMAC cycle model of the data path

from collections import defaultdict, deque

from ulmac_mac import (LTE_MAX_SDUS, NR_PADDING_LCID, build_lte_block,
                       build_nr_block, lte_fits, lte_full_size, lte_header,
                       nr_cost, nr_subheader)
from ulmac_model import (DESC_PER_CHANNEL, LEGS, LTE, NR, NUM_BANKS,
                         NUM_CHANNELS, ROOM_WORDS, STORE_WORDS, WINDOW_DEPTH,
                         WORD_BYTES)

# cycles from loading a command or broadcast register
SRAM_ACCESS = 2
MERGE = 6
NR_PORT = 7

# cycles on the LTE leg
LTE_GRANT_DELAY = 1
LTE_PORT = 2

# ring state and prefetch
COMMIT_DELAY = 2
DIRECT_LAND = 1
POP_AFTER_REQUEST = 2
POP_LAND = 4

# queues
GRANT_QUEUE = 3
LIST_ENTRIES = {NR: 16, LTE: 30}
ITEM_QUEUE = 4
LTE_DATA_WORDS = 10

# step limits
STEP_PIECES = 2
STEP_SLOTS = 3
SLOT_ROTATIONS = 2


class Desc:
    __slots__ = ("channel", "index", "length", "ptr", "data")

    def __init__(self, channel, index, length, ptr, data):
        self.channel = channel
        self.index = index
        self.length = length
        self.ptr = ptr
        self.data = data


class Channel:
    def __init__(self, number, config):
        self.number = number
        self.config = config
        self.base = config.ring_base
        self.size = config.ring_size
        self.ring_bytes = self.size * WORD_BYTES
        self.wr_ptr = 0
        self.rel_ptr = 0
        self.wr_index = 0
        self.rel_index = 0
        self.own_index = 0
        self.win_index = 0
        self.fetch_index = 0
        self.pending = 0
        self.backlog = 0
        self.descs = {}
        self.sent = set()
        self.last_done = [None, None]
        self.input_ptr = 0
        self.input_index = 0

    def used_words(self, ptr, index):
        if index == self.rel_index:
            return 0
        last = (ptr - 1) % self.ring_bytes // WORD_BYTES
        return (last - self.rel_ptr // WORD_BYTES) % self.size + 1

    def room(self):
        free = self.size - self.used_words(self.wr_ptr, self.wr_index)
        return (self.config.enable and free >= ROOM_WORDS
                and self.wr_index - self.rel_index < DESC_PER_CHANNEL)

    def input_room(self):
        free = self.size - self.used_words(self.input_ptr, self.input_index)
        return (self.config.enable and free >= ROOM_WORDS
                and self.input_index - self.rel_index < DESC_PER_CHANNEL)

    def split_active(self):
        return self.backlog > self.config.thresh or not self.room()

    def window_count(self):
        return self.win_index - self.own_index

    def desc_bank(self, index):
        return (DESC_PER_CHANNEL * self.number + index % DESC_PER_CHANNEL) % NUM_BANKS

    def source_word(self, ring_byte):
        return self.base + ring_byte // WORD_BYTES


class ReadRecord:
    __slots__ = ("word", "access", "data")

    def __init__(self, word):
        self.word = word
        self.access = None
        self.data = None


class Sdu:
    __slots__ = ("channel", "index", "length", "ptr", "lcid", "data", "ring")

    def __init__(self, channel, desc, lcid):
        self.channel = channel.number
        self.index = desc.index
        self.length = desc.length
        self.ptr = desc.ptr
        self.lcid = lcid
        self.data = desc.data
        self.ring = channel


class PlanBlock:
    def __init__(self, leg, tb_bytes, stamp, accepted):
        self.leg = leg
        self.tb_bytes = tb_bytes
        self.stamp = stamp
        self.accepted = accepted
        self.sdus = []
        self.used = 0
        self.passed = set()
        self.start = None
        self.closed = False
        self.header = b""
        self.words = []
        self.accepted_words = []
        self.aligned = 0
        self.data_stream = bytearray()

    def fits(self, length, extra=()):
        if self.leg == NR:
            return self.used + sum(nr_cost(n) for n in extra) + nr_cost(length) <= self.tb_bytes
        lengths = [sdu.length for sdu in self.sdus] + list(extra)
        return lte_fits(lengths, length, self.tb_bytes)

    def add(self, sdu):
        self.sdus.append(sdu)
        if self.leg == NR:
            self.used += nr_cost(sdu.length)
        else:
            self.used += lte_full_size(sdu.length) + sdu.length

    @property
    def full(self):
        return self.leg == LTE and len(self.sdus) >= LTE_MAX_SDUS

    def content_bytes(self):
        if self.leg == NR:
            return self.used
        if not self.sdus:
            return 0
        return len(self.header) + sum(sdu.length for sdu in self.sdus)

    def expected(self):
        sdus = [(sdu.lcid, sdu.data) for sdu in self.sdus]
        if self.leg == NR:
            return build_nr_block(sdus, self.tb_bytes)
        return build_lte_block(sdus, self.tb_bytes)


class Planner:
    def __init__(self, leg):
        self.leg = leg
        self.grants = deque()
        self.block = None
        self.choice = None
        self.drain = None
        self.started = 0
        self.writes = deque()


class Step:
    __slots__ = ("block", "word", "frags", "gens", "reads", "slots", "done", "completes", "finishes")

    def __init__(self, block, word):
        self.block = block
        self.word = word
        self.frags = []
        self.gens = []
        self.reads = []
        self.slots = {}
        self.done = []
        self.completes = False
        self.finishes = False


class OutWord:
    __slots__ = ("frags", "gens", "ready")

    def __init__(self):
        self.frags = []
        self.gens = []
        self.ready = None

    def compose(self):
        word = bytearray(WORD_BYTES)
        for lane, data in self.gens:
            word[lane:lane + len(data)] = data
        for lane, count, record, source in self.frags:
            word[lane:lane + count] = record.data[source:source + count]
        return word


class Packer:
    def __init__(self, leg):
        self.leg = leg
        self.entries = deque()
        self.block = None
        self.segments = []
        self.segment = 0
        self.offset = 0
        self.pos = 0
        self.end_seen = False
        self.items = 0
        self.held = [None] * NUM_BANKS
        self.step = None
        self.word = None
        self.finished = 0
        self.data_words = 0

    def limit(self):
        if self.leg == NR:
            return self.block.tb_bytes
        if self.end_seen:
            return sum(sdu.length for sdu in self.block.sdus)
        return None


class Engine:
    def __init__(self, leg):
        self.leg = leg
        self.channel = None
        self.leaving = False
        self.requested = deque()
        self.outstanding = [0] * NUM_BANKS
        self.in_flight = deque()
        self.last_push = -1


class CycleModel:
    def __init__(self, configs, prefetch_depth=12, lcp_tick=0, forget_on_write=False, write_skid=True):
        self.t = 0
        self.forget_on_write = forget_on_write
        self.write_skid = write_skid
        self.skid = None
        self.first_held = False
        self.configs = configs
        self.prefetch_depth = prefetch_depth
        self.lcp_tick = lcp_tick
        self.store = bytearray(STORE_WORDS * WORD_BYTES)
        self.last_write = [-1] * STORE_WORDS
        self.channels = [Channel(c, config) for c, config in enumerate(configs)]
        self.buckets = [[0] * NUM_CHANNELS for _ in LEGS]
        self.planners = [Planner(leg) for leg in LEGS]
        self.packers = [Packer(leg) for leg in LEGS]
        self.engines = [Engine(leg) for leg in LEGS]
        self.stamp = 0
        self.reads_at = defaultdict(list)
        self.writes_at = defaultdict(list)
        self.events = defaultdict(list)
        self.nr_fifo = deque()
        self.lte_out = deque()
        self.lte_aligner = deque()
        self.input_ops = deque()
        self.pdu_source = None
        self.grant_source = [None, None]
        self.accepted = [[] for _ in LEGS]
        self.blocks_done = [[] for _ in LEGS]
        self.first_word = [[] for _ in LEGS]
        self.stale_uses = 0
        self.bad_blocks = 0
        self.collisions = [0, 0]
        self.extra_steps = [0, 0]
        self.early_closes = [0, 0]

    # store contents

    def preload(self, channel, data):
        ch = self.channels[channel]
        if not ch.input_room():
            return False
        desc = self._frame(ch, data)
        for k, byte in enumerate(data):
            ring_byte = (desc.ptr + k) % ch.ring_bytes
            self.store[ch.source_word(ring_byte) * WORD_BYTES + ring_byte % WORD_BYTES] = byte
        self._commit(ch, desc, DIRECT_LAND)
        for event in self.events.pop(self.t + DIRECT_LAND, ()):
            event()
        return True

    def _frame(self, ch, data):
        desc = Desc(ch.number, ch.input_index, len(data), ch.input_ptr, bytes(data))
        ch.input_ptr = (ch.input_ptr + len(data)) % ch.ring_bytes
        ch.input_index += 1
        return desc

    def _commit(self, ch, desc, land=DIRECT_LAND):
        direct = (ch.window_count() + ch.pending < WINDOW_DEPTH
                  and ch.win_index == ch.fetch_index == ch.wr_index)
        ch.descs[desc.index] = desc
        ch.wr_ptr = (ch.wr_ptr + desc.length) % ch.ring_bytes
        ch.wr_index += 1
        ch.backlog += desc.length
        if direct:
            ch.fetch_index += 1
            ch.pending += 1
            self.events[self.t + land].append(lambda: self._land(ch, 1))

    def _land(self, ch, count):
        ch.pending -= count
        ch.win_index += count

    # PDU input

    def _input_start(self):
        item = self.pdu_source(self) if self.pdu_source else None
        if item is None:
            return
        channel, data = item
        ch = self.channels[channel]
        desc = self._frame(ch, data)
        offset = desc.ptr % WORD_BYTES
        first = desc.ptr // WORD_BYTES
        beats = -(-desc.length // WORD_BYTES)
        spans = -(-(offset + desc.length) // WORD_BYTES)
        if offset:
            self.input_ops.append(("mread", ch, first, desc, 0))
            self.input_ops.append(("idle", ch, None, desc, 0))
        for k in range(spans):
            kind = "flush" if k >= beats else "write"
            self.input_ops.append((kind, ch, (first + k) % ch.size, desc, k))
        self.input_ops.append(("descriptor", ch, None, desc, 0))

    def _input_cycle(self):
        if not self.input_ops:
            self._input_start()
        if not self.input_ops:
            return None, None
        kind, ch, word, desc, k = self.input_ops.popleft()
        if kind == "descriptor":
            dw_bank = ch.desc_bank(desc.index)
            self.events[self.t + COMMIT_DELAY - 1].append(lambda: self._commit(ch, desc))
            if not self.input_ops:
                self._input_start()
                if self.input_ops and self.input_ops[0][0] != "descriptor":
                    return self._input_data(self.input_ops.popleft()), dw_bank
            return None, dw_bank
        return self._input_data((kind, ch, word, desc, k)), None

    # the input's access of this cycle, with its bank; the store changes only once the arbiter lets it go
    def _input_data(self, op):
        kind, ch, word, desc, k = op
        if kind == "idle":
            return None
        global_word = ch.base + word
        bank = global_word % NUM_BANKS

        # drop a held copy that this access may make stale
        for packer in self.packers:
            held = packer.held[bank]
            if held is None:
                continue
            if self.forget_on_write == "bank" or self.forget_on_write and kind != "mread" and held[0] == global_word:
                packer.held[bank] = None

        return (kind, ch, global_word, desc, k, bank)

    def _store_write(self, access):
        kind, ch, global_word, desc, k, _ = access
        if kind != "mread":
            self.last_write[global_word] = self.t + SRAM_ACCESS
            self.writes_at[self.t + SRAM_ACCESS].append((ch, global_word, desc, k))

    def _write_word(self, ch, global_word, desc, k):
        offset = desc.ptr % WORD_BYTES
        start = max(0, WORD_BYTES * k - offset)
        stop = min(desc.length, WORD_BYTES * (k + 1) - offset)
        lane = (offset + start) % WORD_BYTES
        base = global_word * WORD_BYTES
        self.store[base + lane:base + lane + stop - start] = desc.data[start:stop]

    # grants and planning

    def _accept_grants(self):
        for leg in LEGS:
            planner = self.planners[leg]
            source = self.grant_source[leg]
            planning = planner.block is not None and not planner.block.closed
            if source is None or len(planner.grants) + planning >= GRANT_QUEUE:
                continue
            tb_bytes = source(self)
            if tb_bytes is None:
                continue
            delay = 1 + (LTE_GRANT_DELAY if leg == LTE else 0)
            block = PlanBlock(leg, tb_bytes, self.stamp, self.t)
            self.stamp += 1
            planner.grants.append((self.t + delay, block))

    def may_serve(self, leg, ch):
        config = ch.config
        if not config.enable or not config.allows(leg):
            return False
        if config.split and leg != config.primary:
            return ch.split_active()
        return True

    def _choose(self, planner):
        block = planner.block
        if block is None or block.closed or block.start >= self.t:
            return False, None
        if block.full:
            return True, None
        best = None
        for ch in self.channels:
            if ch.number in block.passed or ch.window_count() == 0:
                continue
            if not self.may_serve(planner.leg, ch):
                continue
            if not block.fits(ch.descs[ch.own_index].length):
                continue
            key = (self.buckets[planner.leg][ch.number] <= 0, ch.config.priority, ch.number)
            if best is None or key < best[0]:
                best = (key, ch.number)
        if best is None:
            return True, None
        return True, best[1]

    def _allocate(self, requests):
        taken = {}
        channels = [channel for _, channel in requests.items()]
        shared = len(channels) == 2 and channels[0] == channels[1]
        order = list(requests)
        if shared:
            primary = self.configs[channels[0]].primary
            order = [primary, 1 - primary]
        position = defaultdict(int)
        for leg in order:
            channel = requests[leg]
            ch = self.channels[channel]
            block = self.planners[leg].block
            limit = 1 if shared else 2
            bucket = self.buckets[leg][channel]
            lengths = []
            taken[leg] = []
            if channel in block.passed:
                continue
            while len(taken[leg]) < limit and position[channel] < ch.window_count():
                if len(taken[leg]) == 1 and not (bucket > 0 or self.buckets[leg][channel] <= 0):
                    break
                if block.full or len(block.sdus) + len(lengths) >= LTE_MAX_SDUS and leg == LTE:
                    break
                desc = ch.descs[ch.own_index + position[channel]]
                if not block.fits(desc.length, lengths):
                    block.passed.add(channel)
                    break
                lengths.append(desc.length)
                taken[leg].append(desc)
                position[channel] += 1
                if bucket > 0:
                    bucket -= desc.length
            self.buckets[leg][channel] = bucket
        return taken

    def _plan(self):
        results = {}
        for planner in self.planners:
            results[planner.leg] = self._choose(planner)

        # allocation on current state, both legs together
        requests = {}
        for planner in self.planners:
            if planner.choice is not None and planner.block is not None and not planner.block.closed:
                if len(planner.writes) < 2:
                    requests[planner.leg] = planner.choice
        before = {leg: self.buckets[leg][channel] for leg, channel in requests.items()}
        taken = self._allocate(requests)
        for leg, descs in taken.items():
            planner = self.planners[leg]
            channel = requests[leg]
            ch = self.channels[channel]
            for desc in descs:
                sdu = Sdu(ch, desc, ch.config.lcid(leg))
                planner.block.add(sdu)
                planner.writes.append(("sdu", sdu))
                ch.own_index += 1
                ch.backlog -= desc.length
            if before[leg] > 0 and self.buckets[leg][channel] <= 0 and results[leg][1] is not None:
                results[leg] = (results[leg][0], "cancel")

        # register choices, close blocks
        for planner in self.planners:
            active, channel = results[planner.leg]
            if not active:
                planner.choice = None
                continue
            if channel == "cancel":
                planner.choice = None
            elif channel is None:
                planner.block.closed = True
                if self._refill_pending(planner):
                    self.early_closes[planner.leg] += 1
                planner.writes.append(("end", planner.block))
                planner.choice = None
            else:
                planner.choice = channel
                planner.drain = channel

    def _refill_pending(self, planner):
        for ch in self.channels:
            if ch.window_count() == 0 and ch.wr_index > ch.own_index and self.may_serve(planner.leg, ch):
                if ch.number not in planner.block.passed and not planner.block.full:
                    return True
        return False

    def _start_blocks(self):
        for planner in self.planners:
            packer = self.packers[planner.leg]
            if planner.block is not None and not planner.block.closed:
                continue
            if planner.started - packer.finished > 1:
                continue
            if planner.grants and planner.grants[0][0] <= self.t:
                _, block = planner.grants.popleft()
                block.start = self.t
                planner.block = block
                planner.started += 1
                planner.writes.append(("block", block))

    def _write_lists(self):
        for planner in self.planners:
            packer = self.packers[planner.leg]
            for _ in range(2):
                if not planner.writes or len(packer.entries) >= LIST_ENTRIES[planner.leg]:
                    break
                kind, item = planner.writes.popleft()
                packer.entries.append((self.t + 1, kind, item))

                # The LTE header builder reads the entries at the list's write ports
                if planner.leg == LTE and kind == "end":
                    item.header = lte_header([(sdu.lcid, sdu.length) for sdu in item.sdus], item.tb_bytes)
                    self.lte_aligner.append((self.t + 2, item))

    # prefetch engines

    def _engines(self, dw_bank):
        used = set()
        if dw_bank is not None:
            used.add(dw_bank)
        for engine in self.engines:
            other = self.engines[1 - engine.leg]
            target = self.planners[engine.leg].drain
            if engine.channel is not None and not engine.leaving:
                ch = self.channels[engine.channel]
                if target != engine.channel or not ch.config.enable:
                    engine.leaving = True
            if engine.leaving:
                if not engine.in_flight and self.t > engine.last_push:
                    ch = self.channels[engine.channel]
                    ch.fetch_index = ch.win_index + ch.pending
                    engine.requested.clear()
                    engine.outstanding = [0] * NUM_BANKS
                    engine.channel = None
                    engine.leaving = False
                continue
            if engine.channel is None and target is not None and other.channel != target:
                ch = self.channels[target]
                if ch.config.enable and ch.fetch_index < ch.wr_index:
                    engine.channel = target
            if engine.channel is None:
                continue
            ch = self.channels[engine.channel]

            # pop in index order while the window has room
            for _ in range(2):
                if not engine.requested:
                    break
                index, bank, requested = engine.requested[0]
                if requested + POP_AFTER_REQUEST > self.t:
                    break
                if ch.window_count() + ch.pending >= WINDOW_DEPTH:
                    break
                engine.requested.popleft()
                engine.outstanding[bank] -= 1
                ch.pending += 1
                engine.in_flight.append(self.t + POP_LAND)
                self.events[self.t + POP_LAND].append(lambda ch=ch, engine=engine: self._pop_land(ch, engine))

            # request ahead, two a cycle
            for _ in range(2):
                index = ch.fetch_index
                if index >= ch.wr_index:
                    break
                bank = ch.desc_bank(index)
                if bank in used or engine.outstanding[bank] >= self.prefetch_depth:
                    break
                used.add(bank)
                engine.outstanding[bank] += 1
                engine.requested.append((index, bank, self.t))
                engine.last_push = self.t + 3
                ch.fetch_index += 1

    def _pop_land(self, ch, engine):
        engine.in_flight.popleft()
        self._land(ch, 1)

    # packers

    def _absorb(self, packer):
        while packer.entries and packer.entries[0][0] <= self.t:
            _, kind, item = packer.entries[0]
            if kind == "block":
                if packer.block is not None:
                    return
                packer.block = item
                if packer.leg == NR:
                    self.nr_fifo.append(item)
                packer.segments = []
                packer.segment = 0
                packer.offset = 0
                packer.pos = 0
                packer.end_seen = False
                packer.word = None
            elif packer.items == ITEM_QUEUE:
                return
            elif kind == "sdu":
                packer.items += 1
                if packer.leg == NR:
                    packer.segments.append(("gen", 0, nr_subheader(item.lcid, item.length)))
                packer.segments.append(("sdu", item.length, item))
            else:
                block = item
                packer.items += 1
                if block is packer.block:
                    packer.end_seen = True
                if packer.leg == NR and block is packer.block and block.used < block.tb_bytes:
                    padding = bytes([NR_PADDING_LCID]) + bytes(block.tb_bytes - block.used - 1)
                    packer.segments.append(("gen", 0, padding))
            packer.entries.popleft()

    def _plan_step(self, packer):
        self._absorb(packer)
        if packer.step is not None or packer.block is None:
            return
        limit = packer.limit()
        if limit is not None and packer.pos >= limit:
            packer.block = None
            packer.items = 0
            packer.finished += 1
            self._absorb(packer)
            if packer.block is None:
                return
            limit = packer.limit()
        word = packer.pos // WORD_BYTES
        word_end = WORD_BYTES * (word + 1)
        if limit is not None:
            word_end = min(word_end, limit)
        step = Step(packer.block, word)
        pieces = set()
        while packer.pos < word_end and packer.segment < len(packer.segments):
            kind, length, item = packer.segments[packer.segment]
            if kind == "gen":
                count = min(len(item) - packer.offset, word_end - packer.pos)
                step.gens.append((packer.pos % WORD_BYTES, item[packer.offset:packer.offset + count]))
                self._advance(packer, count, len(item))
                continue

            # one fragment of an SDU from one source word
            sdu = item
            ch = sdu.ring
            ring_byte = (sdu.ptr + packer.offset) % ch.ring_bytes
            source = ch.source_word(ring_byte)
            lane = ring_byte % WORD_BYTES
            count = min(length - packer.offset, word_end - packer.pos, WORD_BYTES - lane)
            bank = source % NUM_BANKS
            if sdu not in pieces and len(pieces) == STEP_PIECES:
                break
            slot = step.slots.get(bank)
            if slot is not None and (slot[0] != source or slot[1] == SLOT_ROTATIONS):
                break
            if slot is None and len(step.slots) == STEP_SLOTS:
                break
            if slot is None:
                held = packer.held[bank]
                if held is not None and held[0] == source:
                    record = held[1]
                else:
                    record = ReadRecord(source)
                    packer.held[bank] = (source, record)
                    step.reads.append(record)
                slot = step.slots[bank] = [source, 0, record]
            slot[1] += 1
            step.frags.append((packer.pos % WORD_BYTES, count, slot[2], lane))
            pieces.add(sdu)
            if packer.offset + count == length:
                step.done.append(sdu)
                packer.items -= 1
            self._advance(packer, count, length)

        step.completes = packer.pos == word_end and limit is not None or packer.pos == WORD_BYTES * (word + 1)
        if not (step.frags or step.gens or step.completes):
            return
        if packer.pos == word_end and limit is not None and packer.pos == limit:
            packer.block = None
            packer.items = 0
            step.finishes = True
        packer.step = step

    def _advance(self, packer, count, length):
        packer.pos += count
        packer.offset += count
        if packer.offset == length:
            packer.segment += 1
            packer.offset = 0

    def _older_first(self):
        steps = [packer for packer in self.packers if packer.step is not None]
        return sorted(steps, key=lambda packer: (packer.step.block.stamp, packer.leg))

    def _step_banks(self, packer):
        return {record.word % NUM_BANKS for record in packer.step.reads}

    def _step_ready(self, packer):
        return not (packer.step.completes and packer.leg == LTE and packer.data_words >= LTE_DATA_WORDS)

    # Decide which access of the input goes to the banks. The skid's access goes first, unless a merge read
    # overtakes it, and otherwise the input's access waits in the skid while a ready step reads its bank. A merge
    # read that waits makes the first write behind it wait as well. Without the skid every access goes first.
    def _arbitrate_write(self, access):
        merge_read = access is not None and access[0] == "mread"
        if not self.write_skid:
            if access is not None:
                self._store_write(access)
            return set() if access is None else {access[5]}
        if self.skid is not None:
            lead = {self.skid[5]}
            if merge_read:
                lead.add(access[5])
                self._store_write(access)
            else:
                self._store_write(self.skid)
                self.skid = access
            return lead
        if access is None:
            return set()
        if self.first_held:
            self.first_held = False
            self.skid = access
            return set()
        waiting = [packer for packer in self.packers if packer.step is not None]
        if any(access[5] in self._step_banks(packer) and self._step_ready(packer) for packer in waiting):
            self.skid = access
            self.first_held = merge_read
        else:
            self._store_write(access)
        return set()

    def _issue(self, access):
        busy = self._arbitrate_write(access)
        for packer in self._older_first():
            step = packer.step
            banks = self._step_banks(packer)
            if banks & busy:
                self.collisions[packer.leg] += 1
                continue
            if not self._step_ready(packer):
                continue
            busy |= banks
            packer.step = None
            if not step.completes:
                self.extra_steps[packer.leg] += 1
            self._issued(packer, step)

    def _issued(self, packer, step):
        access = self.t + SRAM_ACCESS
        for record in step.reads:
            record.access = access
            self.reads_at[access].append(record)
        for _, _, record, _ in step.frags:
            if record not in step.reads and record.access < self.last_write[record.word] <= access:
                self.stale_uses += 1
        for sdu in step.done:
            self.events[self.t + 1].append(lambda sdu=sdu, leg=packer.leg: self._done(sdu, leg))

        if packer.word is None:
            packer.word = OutWord()
        packer.word.frags += step.frags
        packer.word.gens += step.gens
        if step.completes:
            packer.word.ready = self.t + MERGE + 1
            step.block.words.append(packer.word)
            if packer.leg == LTE:
                packer.data_words += 1
            packer.word = None
        if step.finishes:
            packer.finished += 1

    def _done(self, sdu, leg):
        ch = self.channels[sdu.channel]
        ch.sent.add(sdu.index)
        ch.last_done[leg] = (sdu.index, (sdu.ptr + sdu.length) % ch.ring_bytes)

    def _release(self):
        ch = self.channels[self.t % NUM_CHANNELS]
        best = None
        for done in ch.last_done:
            if done is None or done[0] < ch.rel_index:
                continue
            if all(k in ch.sent for k in range(ch.rel_index, done[0] + 1)):
                if best is None or done[0] > best[0]:
                    best = done
        if best is None:
            return
        for k in range(ch.rel_index, best[0] + 1):
            ch.sent.discard(k)
            del ch.descs[k]
        ch.rel_index = best[0] + 1
        ch.rel_ptr = best[1]

    # outputs

    def _outputs(self):
        # NR port, one word a cycle in block order
        if self.nr_fifo:
            block = self.nr_fifo[0]
            if block.words and block.words[0].ready <= self.t:
                word = block.words.pop(0).compose()
                last = len(block.accepted_words) + 1 == -(-block.tb_bytes // WORD_BYTES)
                self._accept(NR, block, word, last)
                if last:
                    self.nr_fifo.popleft()

        # LTE aligner and port
        if self.lte_aligner and self.lte_aligner[0][0] <= self.t:
            self._align()
        if self.lte_out and self.lte_out[0][0] <= self.t:
            _, block, word, last = self.lte_out.popleft()
            self._accept(LTE, block, word, last)

    def _align(self):
        _, block = self.lte_aligner[0]
        header = block.header
        data_length = sum(sdu.length for sdu in block.sdus)
        k = block.aligned
        need_end = min(data_length, WORD_BYTES * (k + 1) - len(header))
        need_words = -(-need_end // WORD_BYTES) if need_end > 0 else 0
        while len(block.data_stream) < need_words * WORD_BYTES:
            if not block.words or block.words[0].ready > self.t:
                return
            block.data_stream += block.words.pop(0).compose()
            self.packers[LTE].data_words -= 1
        image = header + block.data_stream[:data_length]
        word = bytes(image[WORD_BYTES * k:WORD_BYTES * (k + 1)]).ljust(WORD_BYTES, b"\0")
        total = -(-block.tb_bytes // WORD_BYTES)
        block.aligned += 1
        self.lte_out.append((self.t + LTE_PORT, block, word, block.aligned == total))
        if block.aligned == total:
            self.lte_aligner.popleft()

    def _accept(self, leg, block, word, last):
        if not block.accepted_words:
            self.first_word[leg].append((block, self.t - block.accepted))
        index = len(block.accepted_words)
        block.accepted_words.append(bytes(word))
        content = WORD_BYTES * index < block.content_bytes()
        self.accepted[leg].append((self.t, content))
        if last:
            image = b"".join(block.accepted_words)[:block.tb_bytes]
            if image != block.expected():
                self.bad_blocks += 1
            self.blocks_done[leg].append(block)

    # cycle

    def cycle(self):
        self._accept_grants()
        self._start_blocks()
        self._plan()
        self._write_lists()
        access, dw_bank = self._input_cycle()
        self._engines(dw_bank)
        self._issue(access)
        for packer in self.packers:
            self._plan_step(packer)
        self._outputs()
        self._release()

        # end of cycle
        for record in self.reads_at.pop(self.t, ()):
            base = record.word * WORD_BYTES
            record.data = bytes(self.store[base:base + WORD_BYTES])
        for write in self.writes_at.pop(self.t, ()):
            self._write_word(*write)
        for event in self.events.pop(self.t, ()):
            event()
        if self.lcp_tick and (self.t + 1) % self.lcp_tick == 0:
            for leg in LEGS:
                for channel, config in enumerate(self.configs):
                    self.buckets[leg][channel] = min(self.buckets[leg][channel] + config.pbr, config.bsd)
        self.t += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()
