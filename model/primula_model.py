"""Transaction-level reference model of Primula-MSU, from the interface specification."""

MASK16 = 0xFFFF
MASK22 = (1 << 22) - 1
MASK32 = 0xFFFFFFFF

CONFIG_VPORT = 0xFF
UNITS = 128
SESSIONS = 4
RULES = 32
ROWS = 256

# configuration opcodes
OP_REG_WRITE = 1
OP_REG_READ = 2
OP_FLOW_READ = 3
OP_FLOW_CLEAR = 4

# export record types
REC_AGING = 1
REC_REPLACEMENT = 2
REC_FLOW_READ = 3
REC_REG_READ = 4
REC_INTERIM = 5

# counter widths; a set top bit calls for an interim record
PACKET_BITS = 28
BYTE_BITS = 40

# sampling modes
MODE_OFF = 0
MODE_ONE_IN_N = 1
MODE_THRESHOLD = 2

# register map
VPORT_MAP_BASE = 0x0000
RULE_BASE = 0x0100
SESSION_BASE = 0x0200
AGING_TIMEOUT = 0x0300
TICK_CYCLES = 0x0301
TIME_BASE = 0x0302
ACCEPTED = 0x0400
HOLD_CYCLES = 0x0401
REPLACEMENTS = 0x0402
COPY_DROPS = 0x0403
STALE_BEATS = 0x0404
RECORD_DROPS = 0x0405
EVICTIONS = 0x0406
COPIES_SENT = 0x0407
SAMPLED = 0x0408

COUNTERS = {
    ACCEPTED: "accepted",
    HOLD_CYCLES: "hold_cycles",
    REPLACEMENTS: "replacements",
    COPY_DROPS: "copy_drops",
    STALE_BEATS: "stale_beats",
    RECORD_DROPS: "record_drops",
    EVICTIONS: "evictions",
    COPIES_SENT: "copies_sent",
    SAMPLED: "sampled",
}

SESSION_RESET = (8 << 24) | (1 << 16)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# CRC-32 over {vport, key}, MSB first, no reflection and no final inversion

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
        table.append(crc & MASK32)
    return table


CRC_TABLE = _crc_table()


def crc32_key(data112):
    crc = MASK32
    for shift in range(104, -8, -8):
        byte = (data112 >> shift) & 0xFF
        crc = ((crc << 8) & MASK32) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc32_key_bitwise(data112):
    crc = MASK32
    for i in range(111, -1, -1):
        feedback = ((data112 >> i) & 1) ^ (crc >> 31)
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def lfsr_step(s):
    feedback = ((s >> 15) ^ (s >> 13) ^ (s >> 12) ^ (s >> 10)) & 1
    return ((s << 1) & MASK16) | feedback


def flow_lookup(vport, key, num_banks=16):
    crc = crc32_key((vport << 104) | key)
    bank = crc & (num_banks - 1)
    row = (crc >> 4) & 0xFF
    key_tag = crc >> 16
    return bank, row, key_tag


# descriptor and configuration packing

def pack_descriptor(key, vport, length, address, tag, timestamp):
    return (key | (vport << 104) | (length << 112) | (address << 126)
            | (tag << 158) | (timestamp << 170))


def unpack_descriptor(data):
    return {
        "key": bits(data, 0, 104),
        "vport": bits(data, 104, 8),
        "length": bits(data, 112, 14),
        "address": bits(data, 126, 32),
        "tag": bits(data, 158, 12),
        "timestamp": bits(data, 170, 22),
    }


def config_key(opcode, address=0, data=0):
    return opcode | (address << 4) | (data << 20)


# flow state

class Flow:
    __slots__ = ("valid", "key_tag", "rule", "countdown", "last_seen", "packets", "bytes")

    def __init__(self, word=0):
        self.valid = bits(word, 0, 1)
        self.key_tag = bits(word, 1, 16)
        self.rule = bits(word, 17, 5)
        self.countdown = bits(word, 22, 16)
        self.last_seen = bits(word, 38, 22)
        self.packets = bits(word, 60, 28)
        self.bytes = bits(word, 88, 40)

    def word(self):
        return (self.valid | (self.key_tag << 1) | (self.rule << 17) | (self.countdown << 22)
                | (self.last_seen << 38) | (self.packets << 60) | (self.bytes << 88))

    def top_set(self):
        return bool(self.packets >> (PACKET_BITS - 1) or self.bytes >> (BYTE_BITS - 1))


def pack_verdict(tag, sample=0, copied=0, session=0, copy_id=0, flow=0):
    return tag | (sample << 12) | (copied << 13) | (session << 14) | (copy_id << 16) | (flow << 28)


def pack_record(kind, flow=0, request_tag=0, state=0):
    return kind | (flow << 4) | (request_tag << 16) | (state << 28)


def pack_register_record(request_tag, address, data):
    return REC_REG_READ | (request_tag << 16) | (address << 28) | ((data & ((1 << 64) - 1)) << 44)


# packet-buffer contents and mirror packets

def buffer_byte(address):
    address &= MASK32
    value = (address ^ (address >> 7) ^ (address >> 15) ^ (address >> 23)) & 0xFF
    return value ^ ((address >> 3) & 0x5A)


def copy_beats(length):
    return (length + 63) // 64


def mirror_packet(copy_id, session, address, length):
    """Beats of one mirror packet as (tdata, tkeep, tlast); tdata holds only kept bytes."""
    header = (copy_id & 0xFFF) | (session << 12) | (length << 14)
    beats = [(header, (1 << 64) - 1, 0)]
    count = copy_beats(length)
    for k in range(count):
        data = 0
        keep = 0
        for i in range(64):
            if 64 * k + i < length:
                data |= buffer_byte(address + 64 * k + i) << (8 * i)
                keep |= 1 << i
        beats.append((data, keep, 1 if k == count - 1 else 0))
    return beats


# outcome of one descriptor

class Outcome:
    def __init__(self, verdict):
        self.verdict = verdict
        self.sample = 0
        self.copied = 0
        self.session = 0
        self.copy_length = 0
        self.copy_id = 0
        self.records = []

    def __repr__(self):
        return "Outcome(verdict=%010x, records=%d)" % (self.verdict, len(self.records))


class Model:
    """The block at transaction level: one call per accepted descriptor, in acceptance order.

    Copy units follow one of two policies. With drain_free set, every unit is back in the free list
    before the next descriptor (mirror stream and packet buffer never hold a unit for long). With it
    clear, units stay held until drain() is called, which is how a stopped mirror stream behaves.

    counter_check gives the interim records of traffic descriptors and of the aging scan, as the
    block sends them. It is on, and every testbench run is generated with it on.
    record_room tells whether the bank of the next traffic descriptor has room in its record slot.
    Without room a replacement record is dropped and counted, and an interim record waits for the
    flow's next descriptor.
    """

    def __init__(self, num_banks=16):
        self.num_banks = num_banks
        self.drain_free = True
        self.queue_room = True
        self.counter_check = True
        self.record_room = True
        self.reset()

    def reset(self):
        self.vport_map = [0] * 256
        self.rules = [0] * RULES
        self.sessions = [SESSION_RESET] * SESSIONS
        self.aging_timeout = 0
        self.tick_cycles = 0
        self.time_base = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.flows = [[0] * ROWS for _ in range(self.num_banks)]
        self.central_lfsr = 0x1D2B
        self.bank_lfsr = [0xACE1 ^ (bank << 8) for bank in range(self.num_banks)]
        self.copy_count = 0
        self.held = [0] * SESSIONS

    # registers

    def rule_fields(self, index):
        value = self.rules[index]
        return {
            "mode": bits(value, 0, 2),
            "session": bits(value, 2, 2),
            "snap": bits(value, 4, 8),
            "param": bits(value, 16, 16),
        }

    def session_fields(self, index):
        value = self.sessions[index]
        return {
            "interval": bits(value, 0, 16),
            "depth": bits(value, 16, 8),
            "reserve": bits(value, 24, 7),
        }

    def register_write(self, address, data):
        if VPORT_MAP_BASE <= address < VPORT_MAP_BASE + 256:
            self.vport_map[address - VPORT_MAP_BASE] = data & 0x1F
        elif RULE_BASE <= address < RULE_BASE + RULES:
            snap = min(max(bits(data, 4, 8), 64), 128)
            self.rules[address - RULE_BASE] = (data & 0xF) | (snap << 4) | (data & 0xFFFF0000)
        elif SESSION_BASE <= address < SESSION_BASE + SESSIONS:
            self.sessions[address - SESSION_BASE] = data & 0x7FFFFFFF
        elif address == AGING_TIMEOUT:
            self.aging_timeout = data & ((1 << 21) - 1)
        elif address == TICK_CYCLES:
            self.tick_cycles = data & MASK16

    def register_read(self, address):
        if VPORT_MAP_BASE <= address < VPORT_MAP_BASE + 256:
            return self.vport_map[address - VPORT_MAP_BASE]
        if RULE_BASE <= address < RULE_BASE + RULES:
            value = self.rules[address - RULE_BASE]
            if bits(value, 4, 8) < 64:
                value = (value & ~0xFF0) | (64 << 4)
            return value
        if SESSION_BASE <= address < SESSION_BASE + SESSIONS:
            return self.sessions[address - SESSION_BASE]
        if address == AGING_TIMEOUT:
            return self.aging_timeout
        if address == TICK_CYCLES:
            return self.tick_cycles
        if address == TIME_BASE:
            return self.time_base
        if address in self.counters:
            return self.counters[address] & MASK32
        return 0

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & MASK32

    # copy units

    def free_units(self):
        return UNITS - sum(self.held)

    def unit_available(self, session):
        if not self.queue_room:
            return False
        if self.drain_free:
            return True
        free = self.free_units()
        reserve = self.session_fields(session)["reserve"]
        if self.held[session] < reserve and free > 0:
            return True
        owed = 0
        for s in range(SESSIONS):
            owed += max(self.session_fields(s)["reserve"] - self.held[s], 0)
        return free > owed

    def drain(self):
        self.held = [0] * SESSIONS

    # descriptors

    def descriptor(self, data):
        fields = unpack_descriptor(data)
        if fields["vport"] == CONFIG_VPORT:
            return self.configuration(fields)
        return self.traffic(fields)

    def traffic(self, fields):
        bank, row, key_tag = flow_lookup(fields["vport"], fields["key"], self.num_banks)
        flow_index = (bank << 8) | row
        rule_index = self.vport_map[fields["vport"]]
        rule = self.rule_fields(rule_index)
        length = fields["length"]

        # both random values are taken for every traffic descriptor
        start_value = self.central_lfsr
        self.central_lfsr = lfsr_step(self.central_lfsr)
        bank_value = self.bank_lfsr[bank]
        self.bank_lfsr[bank] = lfsr_step(bank_value)

        n = rule["param"] if rule["param"] else 1
        stored = Flow(self.flows[bank][row])
        hit = stored.valid and stored.key_tag == key_tag
        outcome = Outcome(0)

        if hit:
            flow = Flow(stored.word())
            if self.counter_check and stored.top_set() and self.record_room:
                outcome.records.append(pack_record(REC_INTERIM, flow_index, 0, stored.word()))
                flow.packets = 1
                flow.bytes = length
            else:
                flow.packets = (flow.packets + 1) & ((1 << PACKET_BITS) - 1)
                flow.bytes = (flow.bytes + length) & ((1 << BYTE_BITS) - 1)
            countdown = stored.countdown
        else:
            if stored.valid:
                if self.record_room:
                    outcome.records.append(pack_record(REC_REPLACEMENT, flow_index, 0, stored.word()))
                else:
                    self.count(RECORD_DROPS)
                self.count(REPLACEMENTS)
            flow = Flow()
            flow.valid = 1
            flow.key_tag = key_tag
            flow.packets = 1
            flow.bytes = length
            countdown = 1 + ((start_value * n) >> 16)
        flow.last_seen = fields["timestamp"]
        flow.rule = rule_index

        sample = 0
        if rule["mode"] == MODE_ONE_IN_N:
            if countdown <= 1:
                sample = 1
                flow.countdown = n
            else:
                flow.countdown = countdown - 1
        else:
            flow.countdown = stored.countdown if hit else 0
            if rule["mode"] == MODE_THRESHOLD:
                sample = 1 if bank_value < rule["param"] else 0
        self.flows[bank][row] = flow.word()

        self.time_base = fields["timestamp"]
        self.count(ACCEPTED)
        outcome.sample = sample
        session = rule["session"]
        if sample:
            self.count(SAMPLED)
            if length > 0:
                outcome.copy_length = min(length, max(min(rule["snap"], 128), 64))
                outcome.session = session
                if self.unit_available(session):
                    outcome.copied = 1
                    outcome.copy_id = self.copy_count & 0xFFF
                    self.copy_count += 1
                    if not self.drain_free:
                        self.held[session] += 1
                else:
                    self.count(COPY_DROPS)
        outcome.verdict = pack_verdict(fields["tag"], sample, outcome.copied,
                                       session if outcome.copied else 0,
                                       outcome.copy_id, flow_index)
        return outcome

    def configuration(self, fields):
        key = fields["key"]
        opcode = bits(key, 0, 4)
        address = bits(key, 4, 16)
        data = bits(key, 20, 64)
        tag = fields["tag"]
        flow_index = address & 0xFFF
        bank = (flow_index >> 8) & (self.num_banks - 1)
        row = flow_index & 0xFF
        shown_flow = flow_index if opcode in (OP_FLOW_READ, OP_FLOW_CLEAR) else 0
        outcome = Outcome(pack_verdict(tag, flow=shown_flow))

        if opcode == OP_REG_WRITE:
            self.register_write(address, data)
        elif opcode == OP_REG_READ:
            outcome.records.append(pack_register_record(tag, address, self.register_read(address)))
        elif opcode == OP_FLOW_READ:
            outcome.records.append(pack_record(REC_FLOW_READ, flow_index, tag, self.flows[bank][row]))
        elif opcode == OP_FLOW_CLEAR:
            self.flows[bank][row] = 0
        return outcome

    # aging

    def age(self, time_base=None):
        """A whole scan of every bank at this time base."""
        records = []
        for bank in range(self.num_banks):
            for row in range(ROWS):
                records += self.age_row(bank, row, time_base)
        return records

    def age_row(self, bank, row, time_base=None):
        """The scanner's check of one row: evict a valid flow older than the timeout, and with the
        counter check on, send an interim record for any other valid flow with a top bit set and
        clear its counts. An update that reaches the bank after the scan of its row sees the result."""
        if time_base is None:
            time_base = self.time_base
        if self.aging_timeout == 0:
            return []
        flow = Flow(self.flows[bank][row])
        if not flow.valid:
            return []
        flow_index = (bank << 8) | row
        # an age of 2^21 or more is a timestamp newer than the time base
        age = (time_base - flow.last_seen) & MASK22
        if self.aging_timeout < age < (1 << 21):
            self.flows[bank][row] = 0
            self.count(EVICTIONS)
            return [pack_record(REC_AGING, flow_index, 0, flow.word())]
        if self.counter_check and flow.top_set():
            record = pack_record(REC_INTERIM, flow_index, 0, flow.word())
            flow.packets = 0
            flow.bytes = 0
            self.flows[bank][row] = flow.word()
            return [record]
        return []

    def flow_state(self, flow_index):
        return self.flows[(flow_index >> 8) & (self.num_banks - 1)][flow_index & 0xFF]

    def load_flow(self, flow_index, word):
        """Puts a row straight into the table, as the testbench does through the macro models."""
        self.flows[(flow_index >> 8) & (self.num_banks - 1)][flow_index & 0xFF] = word


def self_test():
    # the table CRC and the bitwise one of the specification agree
    import random
    generator = random.Random(1)
    for _ in range(200):
        value = generator.getrandbits(112)
        assert crc32_key(value) == crc32_key_bitwise(value)

    # a flow under a 1-in-3 rule is sampled every third packet after its start count
    model = Model()
    model.register_write(RULE_BASE + 1, MODE_ONE_IN_N | (3 << 16))
    model.register_write(VPORT_MAP_BASE + 5, 1)
    samples = []
    for i in range(10):
        outcome = model.descriptor(pack_descriptor(0x1234, 5, 100, 0, i, 7))
        samples.append(outcome.sample)
    first = samples.index(1)
    assert samples[first:first + 7] == [1, 0, 0, 1, 0, 0, 1]
    state = Flow(model.flow_state(bits(model.descriptor(pack_descriptor(0x1234, 5, 1, 0, 0, 9)).verdict, 28, 12)))
    assert state.packets == 11 and state.bytes == 1001 and state.last_seen == 9

    # the counter example of the specification: a flow of 100-byte packets that reaches the top
    # bit of its packet count, with aging on
    model = Model()
    model.register_write(AGING_TIMEOUT, 1000)
    bank, row, key_tag = flow_lookup(5, 0x1234)
    flow_index = (bank << 8) | row
    packet = pack_descriptor(0x1234, 5, 100, 0, 0, 50)
    start = Flow()
    start.valid = 1
    start.key_tag = key_tag
    start.last_seen = 50
    start.packets = (1 << 27) - 1
    start.bytes = 100 * start.packets
    model.load_flow(flow_index, start.word())
    records = model.descriptor(packet).records
    records += model.age(60)
    assert [bits(r, 0, 4) for r in records] == [REC_INTERIM]
    # step 3, 2^27 updates from the cleared counts, put in directly
    middle = Flow(model.flow_state(flow_index))
    assert middle.valid and middle.packets == 0 and middle.bytes == 0
    middle.packets = 1 << 27
    middle.bytes = 100 << 27
    model.load_flow(flow_index, middle.word())
    model.record_room = False
    records += model.descriptor(packet).records
    model.record_room = True
    for _ in range(10):
        records += model.descriptor(packet).records
    records += model.age(50 + 1001)
    kinds = [bits(r, 0, 4) for r in records]
    packets = [Flow(r >> 28).packets for r in records]
    assert kinds == [REC_INTERIM, REC_INTERIM, REC_AGING]
    assert packets == [1 << 27, (1 << 27) + 1, 10]
    assert sum(packets) == (1 << 28) + 11
    assert model.counters[RECORD_DROPS] == 0
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
