"""Reference model of Fersmite-VP at its core_clk ports.

The model is stepped once per core_clk cycle with that cycle's rename group,
verify lanes and training lanes, and returns the pd_* and mm_* values of the
same cycle. Registers are kept at transaction level: the caller sets the
control word and reads the event counters directly.
"""

from dataclasses import dataclass, field

WINDOW_DEPTH = 256
RENAME_SLOTS = 8
RECORDED_OPS = 6
LANES = 4
PREDICT_LATENCY = 6
QUEUE_DEPTH = 16
AGE_LIMIT = 16
DIST_BANKS = 16
CONF_BANKS = 4
ROWS = 256
ROB_MASK = 0x1FF

# cycle after presentation in which a group's lookups occupy the banks
LOOKUP_STAGE = 1

COUNTER_NAMES = (
    "lookups", "predictions", "conflicts", "parity",
    "mismatches", "flushes", "train_drops", "counter_drops",
)


def distance_bank(pc):
    return pc & 0xF


def distance_row(pc):
    return ((pc >> 4) ^ (pc >> 12)) & 0xFF


def tag_of(pc):
    return (pc >> 4) & 0xFFFF


def confidence_bank(pc):
    return (pc >> 3) & 0x3


def confidence_row(pc):
    return ((pc >> 5) ^ (pc >> 13)) & 0xFF


def counter_index(pc):
    return pc & 0x7


def parity_bits(low26):
    bits = 0
    for j in range(8):
        value = 0
        for k in range(j, 26, 8):
            value ^= (low26 >> k) & 1
        bits |= value << j
    return bits


def make_distance_word(tag, distance, kind, confirmed):
    low = (tag & 0xFFFF) | ((distance & 0xFF) << 16) | ((kind & 1) << 24) | ((confirmed & 1) << 25)
    return low | (parity_bits(low) << 26)


def parity_good(word):
    return parity_bits(word & 0x3FFFFFF) == (word >> 26) & 0xFF


def rob_older(a, b):
    """True when ROB index a is older than b."""
    if (a >> 8) == (b >> 8):
        return (a & 0xFF) < (b & 0xFF)
    return (a & 0xFF) > (b & 0xFF)


@dataclass
class Control:
    predict_enable: bool = False
    train_enable: bool = False
    threshold: int = 2
    ready: bool = True
    mbist_active: bool = False

    @staticmethod
    def from_word(word):
        return Control(bool(word & 1), bool(word & 2), (word >> 4) & 0xF)

    def lookups_on(self):
        return self.predict_enable and self.ready and not self.mbist_active

    def training_on(self):
        return self.train_enable and self.ready and not self.mbist_active


@dataclass
class Slot:
    valid: int = 0
    load: int = 0
    store: int = 0
    pc: int = 0
    preg: int = 0
    rob: int = 0


@dataclass
class Group:
    slots: list = field(default_factory=lambda: [Slot() for _ in range(RENAME_SLOTS)])


@dataclass
class Verify:
    valid: int = 0
    rob: int = 0
    load_data: int = 0
    prod_data: int = 0


@dataclass
class TrainRecord:
    pc: int
    distance: int
    kind: int
    valid: int = 1


@dataclass
class Outputs:
    pd_valid: list
    pd_slot: list
    pd_kind: list
    pd_preg: list
    pd_rob: list
    mm_mismatch: list
    mm_flush: int
    mm_flush_rob: int

    def pack(self):
        value = 0
        for field_bits, values, width in (
            (4, self.pd_valid, 1), (12, self.pd_slot, 3), (4, self.pd_kind, 1),
            (36, self.pd_preg, 9), (36, self.pd_rob, 9), (4, self.mm_mismatch, 1),
        ):
            packed = 0
            for lane in range(LANES):
                packed |= (values[lane] & ((1 << width) - 1)) << (lane * width)
            value = (value << field_bits) | packed
        value = (value << 1) | self.mm_flush
        value = (value << 9) | self.mm_flush_rob
        return value


OUTPUT_BITS = 106


@dataclass
class Lookup:
    lane: int
    slot: int
    pc: int
    rank: int
    rob: int
    held: bool


@dataclass
class PendingGroup:
    cycle: int
    ops: list
    base: int
    lookups: list
    active: bool
    result: list = None


class Rmw:
    def __init__(self, dist_bank, dist_row, conf_bank, conf_row, records):
        self.dist_bank = dist_bank
        self.dist_row = dist_row
        self.conf_bank = conf_bank
        self.conf_row = conf_row
        self.records = records
        self.stage = 0
        self.pending = set()


class Model:
    def __init__(self, control=None):
        self.control = control or Control()
        self.cycle = 0
        self.distance_table = [[0] * ROWS for _ in range(DIST_BANKS)]
        self.confidence_table = [[0] * ROWS for _ in range(CONF_BANKS)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.events = dict.fromkeys(("aged_write", "aged_read", "shared_read", "waited_read", "issued_3", "issued_4"), 0)
        self.reset_core_state()

    # core reset, tables keep their contents until initialization clears them
    def reset_core_state(self):
        self.window = [None] * WINDOW_DEPTH
        self.allocated = 0
        self.pending = []
        self.queue = []
        self.incoming = []
        self.head_wait = 0
        self.rmws = []
        self.write_buffer = {}
        self.verify_pipe = [[], []]
        self.flush_pipe = None
        self.retry = None
        self.outputs_pd = {}
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def quiet(self):
        """True when no record, write, prediction or flush is under way."""
        predicting = any(entry is not None for result in self.outputs_pd.values() for entry in result)
        return not (self.queue or self.incoming or self.rmws or self.write_buffer or predicting
                    or self.verify_pipe[0] or self.verify_pipe[1] or self.flush_pipe is not None)

    def clear_tables(self):
        for bank in self.distance_table:
            bank[:] = [0] * ROWS
        for bank in self.confidence_table:
            bank[:] = [0] * ROWS

    def start_mbist(self):
        self.queue = []
        self.incoming = []
        self.rmws = []
        self.write_buffer = {}
        self.head_wait = 0
        self.clear_tables()

    # rename group decode
    @staticmethod
    def decode(group):
        ops = []
        for index, slot in enumerate(group.slots):
            if slot.valid and (slot.load or slot.store) and len(ops) < RECORDED_OPS:
                kind = 1 if slot.store else 0
                ops.append(dict(slot=index, kind=kind, preg=slot.preg & 0x1FF, rob=slot.rob & ROB_MASK,
                                pc=slot.pc & 0xFFFFF))
        return ops

    def retire_and_record(self, group, ops):
        valid_slots = [s for s in group.slots if s.valid]
        if valid_slots:
            first = valid_slots[0].rob & 0xFF
            span = len(valid_slots)
            for position, entry in enumerate(self.window):
                if entry is not None and entry["valid"] and ((entry["rob"] & 0xFF) - first) % 256 < span:
                    entry["valid"] = False
        base = self.allocated
        for op in ops:
            self.window[self.allocated % WINDOW_DEPTH] = dict(valid=True, rob=op["rob"], preg=op["preg"],
                                                              kind=op["kind"])
            self.allocated += 1
        return base

    # bank arbitration of one cycle
    def lookup_banks(self, group):
        dist_owner = {}
        conf_owner = {}
        lost = []
        for lookup in group.lookups:
            pc = lookup.pc
            lane_lost = False
            bank, row = distance_bank(pc), distance_row(pc)
            if bank not in dist_owner:
                dist_owner[bank] = row
            elif dist_owner[bank] != row:
                lane_lost = True
            bank, row = confidence_bank(pc), confidence_row(pc)
            if bank not in conf_owner:
                conf_owner[bank] = row
            elif conf_owner[bank] != row:
                lane_lost = True
            lost.append(lane_lost)
        return dist_owner, conf_owner, lost

    def step(self, group, verifies, records):
        control = self.control
        outputs = Outputs([0] * 4, [0] * 4, [0] * 4, [0] * 4, [0] * 4, [0] * 4, 0, 0)

        # outputs of this cycle
        result = self.outputs_pd.pop(self.cycle, None)
        if result is not None:
            for lane, entry in enumerate(result):
                if entry is not None:
                    outputs.pd_valid[lane] = 1
                    outputs.pd_slot[lane], outputs.pd_kind[lane], outputs.pd_preg[lane], outputs.pd_rob[lane] = entry
        mismatch_lanes = self.verify_pipe[1]
        for lane, rob in mismatch_lanes:
            outputs.mm_mismatch[lane] = 1
        if self.flush_pipe is not None:
            outputs.mm_flush = 1
            outputs.mm_flush_rob = self.flush_pipe
        self.counters["predictions"] += sum(outputs.pd_valid)
        self.counters["mismatches"] += sum(outputs.mm_mismatch)
        self.counters["flushes"] += outputs.mm_flush

        # verify pipeline
        flush = None
        for lane, rob in mismatch_lanes:
            if flush is None or rob_older(rob, flush):
                flush = rob
        self.flush_pipe = flush
        self.verify_pipe[1] = self.verify_pipe[0]
        self.verify_pipe[0] = [(lane, v.rob & ROB_MASK) for lane, v in enumerate(verifies)
                               if v.valid and v.load_data != v.prod_data]

        # rename group of this cycle
        ops = self.decode(group)
        lookups = []
        for rank, op in enumerate(ops):
            if op["kind"] == 0 and len(lookups) < LANES:
                held = self.retry is not None and op["rob"] == self.retry
                lookups.append(Lookup(len(lookups), op["slot"], op["pc"], rank, op["rob"], held))
        if self.retry is not None and any(s.valid and (s.rob & ROB_MASK) == self.retry for s in group.slots):
            self.retry = None
        active = control.lookups_on()
        if active:
            self.counters["lookups"] += len(lookups)
        base = self.retire_and_record(group, ops)
        self.pending.append(PendingGroup(self.cycle, ops, base, lookups, active))

        # groups of the previous cycle see this cycle's window
        for pending in self.pending:
            if pending.cycle == self.cycle - 1:
                pending.window = [dict(entry) if entry else None for entry in self.window]
                pending.allocated = self.allocated

        # bank access
        lookup_group = None
        for pending in self.pending:
            if pending.cycle == self.cycle - LOOKUP_STAGE and pending.active:
                lookup_group = pending
        dist_owner, conf_owner, lost = ({}, {}, []) if lookup_group is None else self.lookup_banks(lookup_group)
        queued_at_start = len(self.queue)
        self.training_cycle(dist_owner, conf_owner, lost)
        if lookup_group is not None:
            self.finish_lookup(lookup_group, lost)
        self.pending = [p for p in self.pending if p.cycle > self.cycle - LOOKUP_STAGE]

        # retry hold
        if outputs.mm_flush:
            if self.retry is None or rob_older(outputs.mm_flush_rob, self.retry):
                self.retry = outputs.mm_flush_rob

        # training intake against the space at the start of the cycle
        if control.training_on():
            space = QUEUE_DEPTH - queued_at_start
            for record in self.incoming:
                if space > 0:
                    self.queue.append(record)
                    space -= 1
                else:
                    self.counters["train_drops"] += 1
        self.incoming = [TrainRecord(r.pc & 0xFFFFF, r.distance & 0xFF, r.kind & 1) for r in records if r.valid]

        self.cycle += 1
        return outputs

    def finish_lookup(self, pending, lost):
        control = self.control
        result = [None] * LANES
        for lookup, lane_lost in zip(pending.lookups, lost):
            if lane_lost:
                self.counters["conflicts"] += 1
                continue
            word = self.distance_table[distance_bank(lookup.pc)][distance_row(lookup.pc)]
            if not parity_good(word):
                self.counters["parity"] += 1
                continue
            tag = word & 0xFFFF
            distance = (word >> 16) & 0xFF
            kind = (word >> 24) & 1
            confirmed = (word >> 25) & 1
            conf_word = self.confidence_table[confidence_bank(lookup.pc)][confidence_row(lookup.pc)]
            counter = (conf_word >> (4 * counter_index(lookup.pc))) & 0xF
            if tag != tag_of(lookup.pc) or not confirmed or distance < 1:
                continue
            if counter < control.threshold or lookup.held:
                continue
            if distance <= lookup.rank:
                op = pending.ops[lookup.rank - distance]
                producer = dict(valid=True, rob=op["rob"], preg=op["preg"], kind=op["kind"])
            else:
                n0 = len(pending.ops)
                n1 = pending.allocated - pending.base - n0
                if distance - lookup.rank + n0 + n1 > WINDOW_DEPTH:
                    continue
                producer = pending.window[(pending.base + lookup.rank - distance) % WINDOW_DEPTH]
                if producer is None or not producer["valid"]:
                    continue
            if producer["kind"] != kind:
                continue
            age = (lookup.rob - producer["rob"]) & ROB_MASK
            if not 1 <= age <= 255:
                continue
            result[lookup.lane] = (lookup.slot, producer["kind"], producer["preg"], producer["rob"])
        self.outputs_pd[pending.cycle + PREDICT_LATENCY] = result

    # training queue, read-modify-writes and write buffers
    def training_cycle(self, dist_owner, conf_owner, lost):
        # a bank stays busy until its own word is written or skipped
        busy = set()
        for rmw in self.rmws:
            busy |= rmw.pending

        # write buffers, aged ones take their bank
        written = []
        for key, entry in list(self.write_buffer.items()):
            table, bank = key
            owner = dist_owner if table == "dist" else conf_owner
            aged = entry["wait"] >= AGE_LIMIT
            if bank in owner and not aged:
                entry["wait"] += 1
                continue
            if bank in owner:
                self.take_bank(table, bank, dist_owner, conf_owner, lost)
                self.events["aged_write"] += 1
            written.append(key)
        for key in written:
            entry = self.write_buffer.pop(key)
            table, bank = key
            target = self.distance_table if table == "dist" else self.confidence_table
            target[bank][entry["row"]] = entry["word"]
            for rmw in self.rmws:
                rmw.pending.discard(key)

        # read-modify-writes that read last cycle compute their words
        for rmw in self.rmws:
            if rmw.stage == 1:
                self.compute(rmw)
        for rmw in self.rmws:
            if rmw.stage == 1:
                rmw.stage = 2
                rmw.pending = {key for key in rmw.pending if key in self.write_buffer}
        self.rmws = [rmw for rmw in self.rmws if rmw.stage == 1 or rmw.pending]

        # an aged head takes its banks before the other records are considered
        head_takes = False
        if self.queue and self.head_wait >= AGE_LIMIT:
            record = self.queue[0]
            head_takes = (("dist", distance_bank(record.pc)) not in busy
                          and ("conf", confidence_bank(record.pc)) not in busy)
            if head_takes:
                self.events["aged_read"] += 1
                self.take_bank("dist", distance_bank(record.pc), dist_owner, conf_owner, lost)
                self.take_bank("conf", confidence_bank(record.pc), dist_owner, conf_owner, lost)

        # reads of the oldest four records, in order
        issued = []
        conf_groups = {}
        used_dist = set()
        for record in self.queue[:LANES]:
            d_bank, d_row = distance_bank(record.pc), distance_row(record.pc)
            c_bank, c_row = confidence_bank(record.pc), confidence_row(record.pc)
            counter = counter_index(record.pc)
            if d_bank in used_dist:
                break
            if c_bank in conf_groups:
                row, counters = conf_groups[c_bank]
                if row != c_row or counter in counters:
                    break
            if ("dist", d_bank) in busy or ("conf", c_bank) in busy:
                break
            if d_bank in dist_owner and dist_owner[d_bank] != d_row:
                self.events["waited_read"] += 1
                break
            if c_bank in conf_owner and conf_owner[c_bank] != c_row:
                self.events["waited_read"] += 1
                break
            if d_bank in dist_owner or c_bank in conf_owner:
                self.events["shared_read"] += 1
            used_dist.add(d_bank)
            conf_groups.setdefault(c_bank, (c_row, set()))[1].add(counter)
            issued.append(record)
        if len(issued) >= 3:
            self.events[f"issued_{len(issued)}"] += 1
        if issued:
            self.head_wait = 0
        elif self.queue:
            self.head_wait += 1

        shared_conf = {}
        for record in issued:
            rmw = Rmw(distance_bank(record.pc), distance_row(record.pc),
                      confidence_bank(record.pc), confidence_row(record.pc), [record])
            rmw.old_dist = self.distance_table[rmw.dist_bank][rmw.dist_row]
            c_bank = rmw.conf_bank
            if c_bank not in shared_conf:
                shared_conf[c_bank] = dict(old=self.confidence_table[c_bank][rmw.conf_row], updates=[],
                                           row=rmw.conf_row, owner=rmw)
            shared_conf[c_bank]["updates"].append(rmw)
            rmw.conf_share = shared_conf[c_bank]
            rmw.stage = 1
            rmw.pending = {("dist", rmw.dist_bank), ("conf", rmw.conf_bank)}
            self.rmws.append(rmw)
        self.queue = self.queue[len(issued):]

    def take_bank(self, table, bank, dist_owner, conf_owner, lost):
        owner = dist_owner if table == "dist" else conf_owner
        if bank not in owner:
            return
        del owner[bank]
        pending = None
        for candidate in self.pending:
            if candidate.cycle == self.cycle - LOOKUP_STAGE and candidate.active:
                pending = candidate
        if pending is None:
            return
        for index, lookup in enumerate(pending.lookups):
            if table == "dist" and distance_bank(lookup.pc) == bank:
                lost[index] = True
            if table == "conf" and confidence_bank(lookup.pc) == bank:
                lost[index] = True

    def compute(self, rmw):
        record = rmw.records[0]
        old = rmw.old_dist
        same = (parity_good(old) and (old & 0xFFFF) == tag_of(record.pc)
                and ((old >> 16) & 0xFF) == record.distance and ((old >> 24) & 1) == record.kind
                and record.distance >= 1)
        rmw.same = same
        kind = record.kind if record.distance else 0
        new = make_distance_word(tag_of(record.pc), record.distance, kind, int(same))
        if new != old:
            self.write_buffer[("dist", rmw.dist_bank)] = dict(row=rmw.dist_row, word=new, wait=0)

        share = rmw.conf_share
        if share["owner"] is rmw:
            word = share["old"]
            for member in share["updates"]:
                member_record = member.records[0]
                member_same = self.same_producer(member)
                shift = 4 * counter_index(member_record.pc)
                value = (word >> shift) & 0xF
                if member_same:
                    if value == 15:
                        self.counters["counter_drops"] += 1
                    else:
                        value += 1
                else:
                    value = 0
                word = (word & ~(0xF << shift)) | (value << shift)
            if word != share["old"]:
                self.write_buffer[("conf", rmw.conf_bank)] = dict(row=rmw.conf_row, word=word, wait=0)

    @staticmethod
    def same_producer(rmw):
        record = rmw.records[0]
        old = rmw.old_dist
        return (parity_good(old) and (old & 0xFFFF) == tag_of(record.pc)
                and ((old >> 16) & 0xFF) == record.distance and ((old >> 24) & 1) == record.kind
                and record.distance >= 1)
