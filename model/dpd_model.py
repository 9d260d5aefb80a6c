from dataclasses import dataclass, field
import math

# FORMATS
POSITION_BITS = 18
VELOCITY_BITS = 14
FORCE_BITS = 21
ID_BITS = 20
WORD24 = (1 << 24) - 1
POSITION_MASK = (1 << POSITION_BITS) - 1
FORCE_MASK = (1 << FORCE_BITS) - 1

# SIZES
TILES = 4
BANKS = 8
TILE_RECORDS = 256
PASS_RECORDS = 1024
SLOTS_PER_BEAT = 4
LIST_WORDS = 256
COUNT_WORDS = 22
COUNTS_PER_WORD = 12
PARTNERS_PER_WORD = 8
PARTNER_CAPACITY = (LIST_WORDS - COUNT_WORDS) * PARTNERS_PER_WORD   # 1,872
MAX_COUNT = 31

# TILE ERROR FLAGS AND STATUS
ERR_RECORDS = 1 << 0
ERR_PARTNER = 1 << 1
ERR_NO_LISTS = 1 << 2
ERR_LIST = 1 << 3
RECORD_OVERFLOW = 1 << 16

# REGISTER ADDRESSES
ADDR_COMMIT = 0x000
ADDR_STATUS = 0x004
ADDR_PASSES = 0x008
ADDR_REPULSION = 0x010
ADDR_DISSIPATION = 0x030
ADDR_SEED = 0x034
ADDR_STEP_BASE = 0x038

# NOISE HASH
HASH_ROTATIONS = (5, 11, 17, 7)


class ModelError(Exception):
    """An input that the specification leaves undefined."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def rotl24(value, amount):
    return ((value << amount) | (value >> (24 - amount))) & WORD24


# INVERSE DISTANCE TABLE

def rsqrt_entry(t):
    # floor(2^14 * sqrt(64 / (t + 0.5)) + 0.5) in integers: the largest n with
    # (2n - 1)^2 * (2t + 1) <= 2^37, since 2^14 * sqrt(64 / (t + 0.5)) = sqrt(2^35 / (2t + 1)).
    n = (math.isqrt((1 << 37) // (2 * t + 1)) + 1) // 2 + 1
    while (2 * n - 1) ** 2 * (2 * t + 1) > 1 << 37:
        n -= 1
    return n


def rsqrt_table():
    return {t: rsqrt_entry(t) for t in range(16, 64)}


RSQRT_TABLE = rsqrt_table()


# RECORDS AND CONFIGURATION

@dataclass(frozen=True)
class Record:
    x: int
    y: int
    z: int
    vx: int
    vy: int
    vz: int
    bead_type: int
    particle_id: int

    def pack(self):
        for name in ("vx", "vy", "vz"):
            velocity = getattr(self, name)
            if not -(1 << 13) <= velocity < 1 << 13:
                raise ModelError(f"{name} = {velocity} does not fit 14 bits")
        if not 0 <= self.bead_type < 4 or not 0 <= self.particle_id < 1 << ID_BITS:
            raise ModelError("bead type or particle ID out of range")
        word = self.x & POSITION_MASK
        word |= (self.y & POSITION_MASK) << 18
        word |= (self.z & POSITION_MASK) << 36
        word |= (self.vx & 0x3FFF) << 54
        word |= (self.vy & 0x3FFF) << 68
        word |= (self.vz & 0x3FFF) << 82
        word |= self.bead_type << 96
        word |= self.particle_id << 98
        return word

    @staticmethod
    def unpack(word):
        return Record(
            x=word & POSITION_MASK,
            y=(word >> 18) & POSITION_MASK,
            z=(word >> 36) & POSITION_MASK,
            vx=signed(word >> 54, VELOCITY_BITS),
            vy=signed(word >> 68, VELOCITY_BITS),
            vz=signed(word >> 82, VELOCITY_BITS),
            bead_type=(word >> 96) & 3,
            particle_id=(word >> 98) & ((1 << ID_BITS) - 1),
        )


@dataclass(frozen=True)
class Config:
    repulsion: tuple = (25600,) * 16   # k = 4 ti + tj, force units of 2^-10
    gamma: int = 1152                  # Q8.8
    sigma: int = 26604
    seed: int = 0
    step_base: int = 0

    def register_writes(self):
        writes = []
        for m in range(8):
            data = self.repulsion[2 * m] | self.repulsion[2 * m + 1] << 16
            writes.append((ADDR_REPULSION + 4 * m, data))
        writes.append((ADDR_DISSIPATION, self.gamma | self.sigma << 16))
        writes.append((ADDR_SEED, self.seed))
        writes.append((ADDR_STEP_BASE, self.step_base))
        writes.append((ADDR_COMMIT, 1))
        return writes


DEFAULT_CONFIG = Config()


class Registers:
    """APB side: configuration registers and the commit holding registers."""

    def __init__(self):
        self.apb_reset()

    def apb_reset(self):
        self.values = {ADDR_REPULSION + 4 * m: 0x6400_6400 for m in range(8)}
        self.values[ADDR_DISSIPATION] = 0x67EC_0480
        self.values[ADDR_SEED] = 0
        self.values[ADDR_STEP_BASE] = 0
        self.pending = None

    def write(self, address, data):
        if address == ADDR_COMMIT:
            if data & 1 and self.pending is None:
                self.pending = self.snapshot()
            return
        if address in (ADDR_SEED, ADDR_STEP_BASE):
            data &= WORD24
        if address not in self.values:
            raise ModelError(f"write to unmapped or read-only address 0x{address:03x}")
        self.values[address] = data & 0xFFFF_FFFF

    def snapshot(self):
        repulsion = []
        for m in range(8):
            data = self.values[ADDR_REPULSION + 4 * m]
            repulsion += [data & 0xFFFF, data >> 16]
        dissipation = self.values[ADDR_DISSIPATION]
        return Config(
            repulsion=tuple(repulsion),
            gamma=dissipation & 0xFFFF,
            sigma=dissipation >> 16,
            seed=self.values[ADDR_SEED],
            step_base=self.values[ADDR_STEP_BASE],
        )

    def take_commit(self):
        config, self.pending = self.pending, None
        return config


# FORCE COMPUTATION

def pair_hash(id_i, id_j, seed, step):
    a = min(id_i, id_j) ^ seed
    b = max(id_i, id_j) ^ step
    for rotation in HASH_ROTATIONS:
        a = (a + b) & WORD24
        b = rotl24(b, rotation) ^ a
    return signed(b >> 8, 16)


@dataclass
class PairTerms:
    d: tuple
    s: int
    e: int
    m: int
    t: int
    y0: int
    y1: int
    rq: int
    w: int
    u: tuple
    theta: int
    rv: int
    c: int
    dterm: int
    rterm: int
    f: int
    force: tuple


def pair_terms(record_i, record_j, config, step):
    """Every intermediate of the force on i from j, or None for a bubble."""
    # Python's >> rounds toward minus infinity on signed values, which is the >>> of the formulas.
    d = (
        signed(record_i.x - record_j.x, POSITION_BITS),
        signed(record_i.y - record_j.y, POSITION_BITS),
        signed(record_i.z - record_j.z, POSITION_BITS),
    )
    if max(abs(dc) for dc in d) > 1023:
        return None
    s = d[0] * d[0] + d[1] * d[1] + d[2] * d[2]
    if not 0 < s < 1 << 20:
        return None

    # normalization, table and Newton step
    e = 9
    while s << (2 * e) >= 1 << 20:
        e -= 1
    m = s << (2 * e)
    t = m >> 14
    y0 = RSQRT_TABLE[t]
    m16 = m >> 4
    p = (y0 * y0) >> 15
    q = (m16 * p) >> 15
    h = 3 * (1 << 14) - q
    y1 = (y0 * h) >> 15

    # weight and unit vector
    rq = (m16 * y1) >> (14 + e)
    w = max(0, min(65535, 65536 - rq))
    u = tuple(sat16((dc * y1) >> (9 - e)) for dc in d)

    theta = pair_hash(record_i.particle_id, record_j.particle_id, config.seed, step)

    # force magnitude
    dv = (record_i.vx - record_j.vx, record_i.vy - record_j.vy, record_i.vz - record_j.vz)
    rv = sat16((u[0] * dv[0] + u[1] * dv[1] + u[2] * dv[2]) >> 15)
    c = (config.repulsion[4 * record_i.bead_type + record_j.bead_type] * w) >> 16
    w2 = (w * w) >> 16
    g = (config.gamma * w2) >> 16
    dterm = (g * rv) >> 8
    sw = (config.sigma * w) >> 16
    rterm = (sw * theta) >> 15
    f = sat16(c - dterm + rterm)

    force = tuple((f * uc) >> 15 for uc in u)
    return PairTerms(d, s, e, m, t, y0, y1, rq, w, u, theta, rv, c, dterm, rterm, f, force)


def pair_force(record_i, record_j, config, step):
    """Force on i from j as three signed integers, or None outside the cutoff."""
    terms = pair_terms(record_i, record_j, config, step)
    return None if terms is None else terms.force


def pack_force(force):
    return sum((component & FORCE_MASK) << (FORCE_BITS * c) for c, component in enumerate(force))


# INPUT BEATS AND LIST WORDS

@dataclass(frozen=True)
class Beat:
    data: int
    mask: int
    is_list: bool = False
    last: bool = False

    def word(self):
        return self.data | self.mask << 128 | int(self.is_list) << 132 | int(self.last) << 133


def record_beat(record, mask, last=False):
    return Beat(record.pack(), mask, False, last)


def list_words(partners):
    """Words of one tile's list memory for a list of partner lists, one per local record."""
    if len(partners) > TILE_RECORDS:
        raise ModelError("more than 256 local records in a list")
    counts = [len(entry) for entry in partners] + [0] * (TILE_RECORDS - len(partners))
    if max(counts) > MAX_COUNT:
        raise ModelError("a partner count does not fit 5 bits")
    words = [0] * COUNT_WORDS
    for i, count in enumerate(counts):
        words[i // COUNTS_PER_WORD] |= count << (5 * (i % COUNTS_PER_WORD))
    flat = [j for entry in partners for j in entry]
    for k in range(0, len(flat), PARTNERS_PER_WORD):
        word = 0
        for position, j in enumerate(flat[k:k + PARTNERS_PER_WORD]):
            word |= (j & 0xFF) << (8 * position)
        words.append(word)
    if len(words) % 2:
        words.append(0)
    return words


def list_beats(words, tile):
    return [Beat(words[n] | words[n + 1] << 64, 1 << tile, True, False)
            for n in range(0, len(words), 2)]


# PASS MODEL

@dataclass
class PassResult:
    output: list           # output beats, 256 bits each
    status: int
    step: int
    records: int           # record beats taken, overflow included
    pairs: int = 0         # pairs issued to the pipelines
    inside: int = 0        # pairs inside the cutoff
    tile_pairs: list = field(default_factory=lambda: [0] * TILES)


class Engine:
    """The core as seen from its ports, pass by pass."""

    def __init__(self):
        self.registers = Registers()
        self.core_reset()

    def core_reset(self):
        self.config = DEFAULT_CONFIG
        self.step = 0
        self.passes = 0
        self.list_memory = [[None] * LIST_WORDS for _ in range(TILES)]
        self.lists_valid = [False] * TILES

    def apb_write(self, address, data):
        self.registers.write(address, data)

    def run_pass(self, beats):
        committed = self.registers.take_commit()
        if committed is not None:
            self.config = committed
            self.step = committed.step_base
        step = self.step
        self.step = (self.step + 1) & WORD24

        flags = [0] * TILES
        overflow = False
        stored = [[] for _ in range(TILES)]   # (slot, record) in arrival order
        list_count = [0] * TILES
        slot = 0
        in_records = False

        # INPUT
        for index, beat in enumerate(beats):
            if beat.last and (beat.is_list or index != len(beats) - 1):
                raise ModelError("in_last must mark the final record beat of the pass")
            if beat.is_list:
                if in_records:
                    raise ModelError("list beat after the record phase started")
                if beat.mask not in (1, 2, 4, 8):
                    raise ModelError("a list beat must name exactly one tile")
                tile = beat.mask.bit_length() - 1
                n = list_count[tile]
                list_count[tile] += 1
                self.lists_valid[tile] = True
                for half in range(2):
                    address = 2 * n + half
                    if address < LIST_WORDS:
                        self.list_memory[tile][address] = (beat.data >> (64 * half)) & ((1 << 64) - 1)
                    else:
                        flags[tile] |= ERR_LIST
                continue
            in_records = True
            if beat.data >> 118:
                raise ModelError("record beat with a nonzero slot field")
            if slot >= PASS_RECORDS:
                overflow = True
            else:
                record = Record.unpack(beat.data)
                for tile in range(TILES):
                    if beat.mask >> tile & 1:
                        if len(stored[tile]) < TILE_RECORDS:
                            stored[tile].append((slot, record))
                        else:
                            flags[tile] |= ERR_RECORDS
            slot += 1
        if not beats or not beats[-1].last:
            raise ModelError("pass does not end with an in_last record beat")

        slots = min(slot, PASS_RECORDS)
        result = PassResult([], 0, step, slot)
        totals = [[0, 0, 0] for _ in range(slots)]

        # REPLAY
        for tile in range(TILES):
            if not self.lists_valid[tile]:
                flags[tile] |= ERR_NO_LISTS
                continue
            memory = self.list_memory[tile]
            received = len(stored[tile])

            def read(address):
                word = memory[address]
                if word is None:
                    raise ModelError(f"tile {tile} reads list word {address}, never written since reset")
                return word

            k = 0
            for i in range(TILE_RECORDS):
                count = (read(i // COUNTS_PER_WORD) >> (5 * (i % COUNTS_PER_WORD))) & 0x1F
                if count == 0:
                    continue
                total = [0, 0, 0]
                for _ in range(count):
                    position = k
                    k += 1
                    if position >= PARTNER_CAPACITY:
                        flags[tile] |= ERR_LIST
                        continue
                    address = COUNT_WORDS + position // PARTNERS_PER_WORD
                    j = (read(address) >> (8 * (position % PARTNERS_PER_WORD))) & 0xFF
                    if i >= received or j >= received:
                        flags[tile] |= ERR_PARTNER
                        continue
                    result.pairs += 1
                    result.tile_pairs[tile] += 1
                    slot_i, record_i = stored[tile][i]
                    slot_j, record_j = stored[tile][j]
                    force = pair_force(record_i, record_j, self.config, step)
                    if force is None:
                        continue
                    result.inside += 1
                    for c in range(3):
                        total[c] += force[c]
                        totals[slot_j][c] = (totals[slot_j][c] - force[c]) & FORCE_MASK
                if i < received:
                    slot_i = stored[tile][i][0]
                    for c in range(3):
                        totals[slot_i][c] = (totals[slot_i][c] + total[c]) & FORCE_MASK

        # DRAIN
        beat_count = -(-slots // SLOTS_PER_BEAT)
        for k in range(beat_count):
            data = 0
            for q in range(SLOTS_PER_BEAT):
                s = SLOTS_PER_BEAT * k + q
                if s < slots:
                    data |= pack_force(totals[s]) << (64 * q)
            result.output.append(data)

        result.status = sum(flags[tile] << (4 * tile) for tile in range(TILES))
        if overflow:
            result.status |= RECORD_OVERFLOW
        self.passes = (self.passes + 1) & 0xFFFF
        return result


# BANK ARBITER

LANES = 8
REVISIONS = ("base", "eco")


class BankArbiter:
    """One bank's arbiter, cycle by cycle, in either revision."""

    def __init__(self, bank=0, revision="base", lanes=LANES):
        if revision not in REVISIONS:
            raise ModelError(f"revision {revision!r} is not one of {REVISIONS}")
        self.bank = bank
        self.revision = revision
        self.lanes = lanes
        self.reset()

    def reset(self):
        # leads[l][k] for l < k: lane l comes ahead of lane k
        self.leads = [[k > l for k in range(self.lanes)] for l in range(self.lanes)]
        self.total_won = False
        self.win_valid = False
        self.win_lane = 0

    def requests(self, valid, total, bank):
        return [bool(valid >> l & 1) and bank[l] == self.bank for l in range(self.lanes)]

    def eligible(self, request, total):
        if self.revision == "base":
            return list(request)
        preferred = [bool(total >> l & 1) != self.total_won for l in range(self.lanes)]
        any_preferred = any(r and p for r, p in zip(request, preferred))
        return [r and (p or not any_preferred) for r, p in zip(request, preferred)]

    def ahead(self, k, l):
        return self.leads[k][l] if k < l else not self.leads[l][k]

    def grant(self, valid, total, bank):
        """The grant mask of this cycle, from the inputs and the registers."""
        request = self.requests(valid, total, bank)
        eligible = self.eligible(request, total)
        grant = 0
        for l in range(self.lanes):
            if eligible[l] and not any(eligible[k] and self.ahead(k, l) for k in range(self.lanes) if k != l):
                grant |= 1 << l
        return grant

    def step(self, valid, total, bank, reset=False):
        """One clock: the grant of this cycle, then the register updates at the edge."""
        request = self.requests(valid, total, bank)
        grant = self.grant(valid, total, bank)
        if reset:
            self.reset()
            return grant
        if any(request):
            for l in range(self.lanes):
                for k in range(l + 1, self.lanes):
                    self.leads[l][k] = not any(grant >> w & 1 for w in range(l, k))
        if self.revision == "eco":
            self.total_won = bool(grant & total)
        self.win_valid = any(request)
        self.win_lane = grant
        return grant


@dataclass
class Request:
    total: bool
    bank: int
    refusals: int = 0


class Lane:
    """Three holding registers shown in rotation, register n in the cycles n mod 3 after reset."""

    def __init__(self):
        self.hold = [None] * 3

    def show(self, cycle, supply):
        n = cycle % 3
        if self.hold[n] is None:
            self.hold[n] = supply()
        return self.hold[n]

    def answer(self, cycle, granted):
        n = cycle % 3
        if self.hold[n] is None:
            return None
        request = self.hold[n]
        if granted:
            self.hold[n] = None
        else:
            request.refusals += 1
        return request


@dataclass
class ArbiterCycle:
    reset: bool
    valid: int
    total: int
    bank: list
    grant: list                # per bank, the grant mask
    granted: list = field(default_factory=list)   # requests granted in this cycle


def arbitrate(revision, supply, cycles, resets=(), lanes=LANES, banks=BANKS):
    """Lanes and all bank arbiters together. supply(lane, cycle) gives a lane's next request or None.

    A cycle listed in resets is a core reset: no lane requests, and the arbiters and lanes restart.
    """
    arbiters = [BankArbiter(b, revision, lanes) for b in range(banks)]
    lane_models = [Lane() for _ in range(lanes)]
    resets = set(resets)
    since_reset = 0
    trace = []
    for cycle in range(cycles):
        if cycle in resets:
            for arbiter in arbiters:
                arbiter.step(0, 0, [0] * lanes, reset=True)
            lane_models = [Lane() for _ in range(lanes)]
            trace.append(ArbiterCycle(True, 0, 0, [0] * lanes, [0] * banks))
            since_reset = 0
            continue
        valid = total = 0
        bank = [0] * lanes
        for l, lane in enumerate(lane_models):
            request = lane.show(since_reset, lambda: supply(l, cycle))
            if request is not None:
                valid |= 1 << l
                total |= int(request.total) << l
                bank[l] = request.bank
        grant = [arbiter.step(valid, total, bank) for arbiter in arbiters]
        granted_lanes = 0
        for g in grant:
            granted_lanes |= g
        row = ArbiterCycle(False, valid, total, bank, grant)
        for l, lane in enumerate(lane_models):
            request = lane.answer(since_reset, bool(granted_lanes >> l & 1))
            if request is not None and granted_lanes >> l & 1:
                row.granted.append(request)
        trace.append(row)
        since_reset += 1
    return trace
