import itertools
import math
import random

import pytest

import dpd_model as model

QUIET = model.Config(sigma=0)


# CHECKS

def check_symmetric(hash_function, trials=2000):
    rng = random.Random(7)
    for _ in range(trials):
        a, b = rng.getrandbits(20), rng.getrandbits(20)
        seed, step = rng.getrandbits(24), rng.getrandbits(24)
        assert hash_function(a, b, seed, step) == hash_function(b, a, seed, step), f"IDs {a}, {b}"


def check_table(table):
    assert sorted(table) == list(range(16, 64))
    for t, value in table.items():
        assert value == math.floor(2 ** 14 * math.sqrt(64 / (t + 0.5)) + 0.5), f"table[{t}] = {value}"


def check_terms(terms, **expected):
    for name, value in expected.items():
        assert getattr(terms, name) == value, f"{name} = {getattr(terms, name)}, not {value}"


def check_result(result, status, slots=None):
    assert result.status == status, f"status {result.status:05x}, not {status:05x}"
    for slot, force in (slots or {}).items():
        assert slot_force(result, slot) == tuple(c & model.FORCE_MASK for c in force), f"slot {slot}"


def slot_force(result, slot):
    word = result.output[slot // 4] >> (64 * (slot % 4))
    return tuple((word >> (21 * c)) & model.FORCE_MASK for c in range(3))


def run(records, lists, config=None):
    """One pass from reset. Tiles missing from lists get empty lists, and lists=None sends none."""
    engine = model.Engine()
    if config is not None:
        for address, data in config.register_writes():
            engine.apb_write(address, data)
    beats = []
    for tile in range(model.TILES) if lists is not None else ():
        beats += model.list_beats(model.list_words(lists.get(tile, [[]])), tile)
    beats += [model.record_beat(record, mask, k == len(records) - 1) for k, (record, mask) in enumerate(records)]
    return engine.run_pass(beats)


def particle(x, y=5000, z=7000, vz=0, number=11):
    return model.Record(x, y, z, 0, 0, vz, 0, number)


# NOISE HASH

def test_hash_is_symmetric():
    check_symmetric(model.pair_hash)


def test_symmetry_check_rejects_an_ordered_hash():
    def ordered(id_i, id_j, seed, step):
        a, b = id_i ^ seed, id_j ^ step
        for rotation in model.HASH_ROTATIONS:
            a = (a + b) & model.WORD24
            b = model.rotl24(b, rotation) ^ a
        return model.signed(b >> 8, 16)

    with pytest.raises(AssertionError):
        check_symmetric(ordered)


def test_hash_worked_by_hand():
    # lo = 1, hi = 2, seed = step = 0, so a = 1 and b = 2
    # K = 5:  a = 0x000003, b = rotl(0x000002, 5) ^ a = 0x000040 ^ 0x000003 = 0x000043
    # K = 11: a = 0x000046, b = 0x021800 ^ 0x000046 = 0x021846
    # K = 17: a = 0x02188c, b = 0x8c0430 ^ 0x02188c = 0x8e1cbc
    # K = 7:  a = 0x903548, b = 0x0e5e47 ^ 0x903548 = 0x9e6b0f
    # theta = 0x9e6b = -24981
    assert model.pair_hash(2, 1, 0, 0) == -24981


# INVERSE DISTANCE TABLE

def test_table_matches_formula():
    check_table(model.RSQRT_TABLE)


def test_table_check_rejects_a_corrupted_entry():
    table = dict(model.RSQRT_TABLE)
    table[40] += 1
    with pytest.raises(AssertionError):
        check_table(table)


def check_rtl_table(table, square):
    for t, value in model.RSQRT_TABLE.items():
        assert table[t] == value, f"table[{t}] = {table[t]}"
        assert square[t] == (value * value) >> 15, f"square[{t}] = {square[t]}"


def test_table_matches_rtl_generator():
    import dpd_tables
    check_rtl_table(dpd_tables.TABLE, dpd_tables.SQUARE)


def test_rtl_table_check_rejects_a_corrupted_square():
    import dpd_tables
    square = list(dpd_tables.SQUARE)
    square[63] ^= 1
    with pytest.raises(AssertionError):
        check_rtl_table(dpd_tables.TABLE, square)


# PAIRS WORKED BY HAND

def test_repulsion_pair():
    # d = (512, 0, 0), r = 0.5 rc, equal velocities, a = 25600, sigma = 0
    # s = 2^18, so e = 0 (2^18 * 4 = 2^20 is not below 2^20) and m = 2^18
    # t = 2^18 >> 14 = 16, y0 = floor(16384 sqrt(64 / 16.5) + 0.5) = floor(32267.69 + 0.5) = 32268
    # m16 = 16384, p = 1041223824 >> 15 = 31775, q = 16384 * 31775 >> 15 = 15887
    # h = 49152 - 15887 = 33265, y1 = 1073395020 >> 15 = 32757 (32768 exactly)
    # rq = 16384 * 32757 >> 14 = 32757, w = 65536 - 32757 = 32779
    # u_x = 512 * 32757 >> 9 = 32757
    # c = 25600 * 32779 >> 16 = 839142400 >> 16 = 12804, f = c
    # F_x = 12804 * 32757 >> 15 = 419420628 >> 15 = 12799 (a (1 - r) = 12.5 force units)
    terms = model.pair_terms(particle(1512), particle(1000, number=12), QUIET, 0)
    check_terms(terms, s=1 << 18, e=0, t=16, y0=32268, y1=32757, rq=32757, w=32779,
                u=(32757, 0, 0), rv=0, c=12804, dterm=0, rterm=0, f=12804, force=(12799, 0, 0))


def test_dissipative_pair():
    # d = (0, 0, -256), r = 0.25 rc, i moves toward j at vz = 1024, gamma = 1152, sigma = 0
    # s = 2^16, so e = 1 and m = 2^18: t, y0 and y1 as in the repulsion pair
    # rq = 16384 * 32757 >> 15 = 16378, w = 65536 - 16378 = 49158
    # u_z = -256 * 32757 >>> 8 = -32757
    # rv = -32757 * 1024 >>> 15 = -33543168 >>> 15 = -1024
    # c = 25600 * 49158 >> 16 = 1258444800 >> 16 = 19202
    # w2 = 2416508964 >> 16 = 36872, g = 1152 * 36872 >> 16 = 648, dterm = 648 * -1024 >>> 8 = -2592
    # f = 19202 + 2592 = 21794
    # F_z = 21794 * -32757 >>> 15 = -713906058 >>> 15 = -21787
    terms = model.pair_terms(particle(1000, z=6744, vz=1024), particle(1000, number=12), QUIET, 0)
    check_terms(terms, s=1 << 16, e=1, y1=32757, rq=16378, w=49158, u=(0, 0, -32757),
                rv=-1024, c=19202, dterm=-2592, f=21794, force=(0, 0, -21787))


def test_pair_check_rejects_a_wrong_value():
    terms = model.pair_terms(particle(1512), particle(1000, number=12), QUIET, 0)
    with pytest.raises(AssertionError):
        check_terms(terms, f=12805)


def test_cutoff_and_wrapped_positions():
    inside = model.pair_terms(particle(100), particle((1 << 18) - 412, number=12), QUIET, 0)
    check_terms(inside, d=(512, 0, 0), force=(12799, 0, 0))
    assert model.pair_force(particle(2023), particle(1000), QUIET, 0) is not None
    assert model.pair_force(particle(2024), particle(1000), QUIET, 0) is None
    assert model.pair_force(particle(1600, 5600, 7600), particle(1000), QUIET, 0) is None
    assert model.pair_force(particle(1000), particle(1000), QUIET, 0) is None


# WRAPPING SUMS

def wrap_pass():
    # 200 pairs of nearly 32 force units each push slot 0 far past 2^20
    config = model.Config(repulsion=(65535,) * 16, sigma=0)
    records = [(particle(1000), 1)] + [(particle(1100, number=20 + k), 1) for k in range(200)]
    result = run(records, {0: [[]] + [[0]] * 200}, config)
    force = model.pair_force(records[1][0], records[0][0], config, 0)
    return result, force


def test_sums_wrap():
    result, force = wrap_pass()
    assert 200 * force[0] > 1 << 21
    check_result(result, 0, {0: (-200 * force[0], 0, 0), 1: force})


def test_sum_check_rejects_a_saturated_total():
    result, force = wrap_pass()
    with pytest.raises(AssertionError):
        check_result(result, 0, {0: (-(1 << 20), 0, 0)})


# DROP RULES

def test_records_past_256_are_dropped():
    records = [(particle(1000 + 3 * k, number=k), 0b0011 if k in (0, 299) else 0b0001) for k in range(300)]
    lists = {0: [[]] + [[0]] * 255, 1: [[], [0]]}
    result = run(records, lists, QUIET)
    check_result(result, model.ERR_RECORDS)
    assert result.tile_pairs == [255, 1, 0, 0]
    # tile 1 stores slot 299 as its local record 1, and tile 0 drops it
    force = model.pair_force(records[299][0], records[0][0], QUIET, 0)
    assert slot_force(result, 299) == tuple(c & model.FORCE_MASK for c in force)


def test_missing_partners_are_dropped():
    # Tile 1 gets 2 records, and the last beat passes it by. Its pair (1, 5)
    # names a record it never got, and record 3 never arrived, so its pair is
    # dropped and it sends no total.
    first, second, third = (particle(1000 + 300 * k, number=k) for k in range(3))
    records = [(first, 0b0011), (second, 0b0011), (third, 0b0001)]
    lists = {0: [[], [0]], 1: [[], [0, 5], [], [0]]}
    result = run(records, lists, QUIET)
    force = model.pair_force(second, first, QUIET, 0)
    check_result(result, model.ERR_PARTNER << 4, {0: [-2 * c for c in force], 1: [2 * c for c in force]})
    assert result.tile_pairs == [1, 1, 0, 0]


def test_replay_without_lists():
    records = [(particle(1000 + 300 * k, number=k), 0b1111) for k in range(6)]
    result = run(records, None)
    check_result(result, 0x4444, {k: (0, 0, 0) for k in range(6)})
    assert len(result.output) == 2


def test_list_words_past_the_memory():
    # 129 list beats carry words 0 to 257 to tile 2, and tiles 0, 1 and 3 have no lists
    engine = model.Engine()
    beats = [model.Beat(0, 0b0100, True) for _ in range(129)]
    beats.append(model.record_beat(particle(1000), 0b0100, True))
    check_result(engine.run_pass(beats), model.ERR_LIST << 8 | 0x4044)

    # 62 records of 31 partners name 1,922 partners, 50 past the memory
    records = [(particle(1000 + 3 * k, number=k), 0b0001) for k in range(63)]
    words = model.list_words([[]] + [[0] * 31] * 62)[:model.LIST_WORDS]
    beats = model.list_beats(words, 0)
    beats += [model.record_beat(record, mask, k == 62) for k, (record, mask) in enumerate(records)]
    result = engine.run_pass(beats)
    check_result(result, model.ERR_LIST | 0x4040)
    assert result.pairs == model.PARTNER_CAPACITY


def test_record_overflow():
    # only the dropped beats name tile 3, so its pair finds no records
    records = [(particle(1000 + k, number=k), 0b1000 if k >= 1024 else 0) for k in range(1030)]
    result = run(records, {3: [[1]]})
    check_result(result, model.RECORD_OVERFLOW | model.ERR_PARTNER << 12)
    assert len(result.output) == 256


def test_status_check_rejects_a_missing_flag():
    records = [(particle(1000 + 300 * k, number=k), 0b1111) for k in range(6)]
    result = run(records, None)
    with pytest.raises(AssertionError):
        check_result(result, 0x4440)


# STEP COUNTER AND COMMIT

def test_step_counter_wraps_and_reloads():
    engine = model.Engine()
    for address, data in model.Config(step_base=0xFFFFFF).register_writes():
        engine.apb_write(address, data)
    beats = [model.record_beat(particle(1000), 0, True)]
    assert [engine.run_pass(beats).step for _ in range(2)] == [0xFFFFFF, 0]
    engine.apb_write(model.ADDR_COMMIT, 1)
    engine.apb_write(model.ADDR_STEP_BASE, 5)
    engine.apb_write(model.ADDR_COMMIT, 1)
    assert engine.run_pass(beats).step == 0xFFFFFF
    engine.core_reset()
    assert engine.run_pass(beats).step == 0


def test_inputs_outside_the_specification_are_refused():
    record = model.record_beat(particle(1000), 1, True)
    with pytest.raises(model.ModelError):
        model.Engine().run_pass([record, model.Beat(0, 1, True)])
    with pytest.raises(model.ModelError):
        model.Engine().run_pass([model.Beat(record.data | 5 << 118, 1, False, True)])
    with pytest.raises(model.ModelError):
        model.Engine().run_pass([model.Beat(0, 3, True), record])
    with pytest.raises(model.ModelError):
        model.Engine().run_pass([model.Beat(record.data, 1)])


# COMMITTED CASES

@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    import gen_cases
    root = tmp_path_factory.mktemp("cases")
    gen_cases.generate(root)
    return root


def test_committed_cases_match_the_model(fresh_cases):
    import gen_cases
    assert gen_cases.compare(fresh_cases, gen_cases.ROOT / "tests" / "cases") == []


def test_case_check_rejects_an_edited_file(fresh_cases, tmp_path):
    import gen_cases
    import shutil
    copy = tmp_path / "cases"
    shutil.copytree(fresh_cases, copy)
    expect = copy / "one_slot" / "expect.hex"
    lines = expect.read_text().splitlines()
    lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
    expect.write_text("\n".join(lines) + "\n")
    assert gen_cases.compare(fresh_cases, copy) == ["differs one_slot/expect.hex"]


# BANK ARBITRATION

TOTAL, REACTION = True, False


def arbiter_after(revision, last_winner, total_won=False):
    """An arbiter whose round robin starts at the lane after last_winner."""
    arbiter = model.BankArbiter(0, revision)
    arbiter.step(1 << last_winner, int(total_won) << last_winner, [0] * model.LANES)
    return arbiter


def expected_winner(revision, kinds, last_winner, total_won):
    """Lane that the rule of either revision grants, written from a pointer rather than the registers."""
    requesting = [l for l, kind in enumerate(kinds) if kind is not None]
    if revision == "eco":
        preferred = [l for l in requesting if kinds[l] != total_won]
        requesting = preferred or requesting
    order = [(last_winner + 1 + n) % model.LANES for n in range(model.LANES)]
    return next((l for l in order if l in requesting), None)


def check_rule(arbiter_class, revision, last_winners=(7, 2, 5)):
    for last_winner in last_winners:
        for total_won in (False, True) if revision == "eco" else (False,):
            for kinds in itertools.product((None, TOTAL, REACTION), repeat=model.LANES):
                arbiter = arbiter_class(0, revision)
                arbiter.step(1 << last_winner, int(total_won) << last_winner, [0] * model.LANES)
                valid = sum(1 << l for l, kind in enumerate(kinds) if kind is not None)
                total = sum(1 << l for l, kind in enumerate(kinds) if kind is TOTAL)
                winner = expected_winner(revision, kinds, last_winner, total_won)
                grant = arbiter.grant(valid, total, [0] * model.LANES)
                assert grant == (0 if winner is None else 1 << winner), \
                    f"{revision}: kinds {kinds} after lane {last_winner}, total won {total_won}"


def test_base_grants_by_round_robin():
    check_rule(model.BankArbiter, "base")


def test_eco_grants_totals_first_unless_a_total_won():
    check_rule(model.BankArbiter, "eco")


class TotalsAlwaysFirst(model.BankArbiter):
    def step(self, valid, total, bank, reset=False):
        grant = super().step(valid, total, bank, reset)
        self.total_won = False
        return grant


def test_rule_check_rejects_totals_always_first():
    with pytest.raises(AssertionError):
        check_rule(TotalsAlwaysFirst, "eco", last_winners=(7,))


def steady(kinds):
    """Every register of each lane holds a request of the lane's kind, all to bank 0."""
    return lambda lane, cycle: model.Request(kinds[lane], 0) if lane in kinds else None


def winners(trace, bank=0):
    return [row.grant[bank].bit_length() - 1 for row in trace]


def test_kinds_alternate_under_contention():
    trace = model.arbitrate("eco", steady({0: TOTAL, 1: TOTAL, 4: REACTION, 6: REACTION}), 12)
    kinds = [bool(row.total & row.grant[0]) for row in trace]
    assert kinds == [TOTAL, REACTION] * 6
    assert winners(trace) == [0, 4] * 6
    base = model.arbitrate("base", steady({0: TOTAL, 1: TOTAL, 4: REACTION, 6: REACTION}), 8)
    assert winners(base) == [0, 1, 4, 6, 0, 1, 4, 6]


def check_kinds_share(trace, banks=model.BANKS):
    for bank in range(banks):
        for before, after in zip(trace, trace[1:]):
            rows = (before, after)
            if any(row.reset for row in rows):
                continue
            both = [any(row.valid >> l & 1 and row.bank[l] == bank and bool(row.total >> l & 1) == kind
                        for l in range(model.LANES)) for row in rows for kind in (TOTAL, REACTION)]
            if all(both):
                won = {bool(row.total & row.grant[bank]) for row in rows}
                assert won == {TOTAL, REACTION}, f"bank {bank}: one kind won two cycles in a row"


def random_trace(revision, seed, total_share=0.25, banks=model.BANKS, cycles=2000):
    rng = random.Random(seed)

    def supply(lane, cycle):
        if rng.random() < 0.1:
            return None
        return model.Request(rng.random() < total_share, rng.randrange(banks))
    return model.arbitrate(revision, supply, cycles, resets=[0, cycles // 2])


def test_each_kind_wins_one_of_two_contested_cycles():
    for seed, banks in ((1, 1), (2, 2), (3, model.BANKS)):
        check_kinds_share(random_trace("eco", seed, banks=banks))


def test_kind_share_check_rejects_the_base():
    with pytest.raises(AssertionError):
        check_kinds_share(random_trace("base", 1, banks=1))


def test_lone_total_wins_at_its_first_presentation():
    # seven reaction lanes keep bank 0 busy, and lane 3 sends a total every 11 cycles
    def supply(lane, cycle):
        if lane == 3:
            return model.Request(TOTAL, 0) if cycle % 11 == 0 else None
        return model.Request(REACTION, 0)

    trace = model.arbitrate("eco", supply, 600)
    refusals = [r.refusals for row in trace for r in row.granted if r.total]
    assert len(refusals) > 40 and max(refusals) == 0
    base = model.arbitrate("base", supply, 600)
    assert max(r.refusals for row in base for r in row.granted if r.total) > 0


def test_lone_reaction_against_totals_in_every_cycle():
    # refused at most once while some total requests the bank in every cycle
    trace = model.arbitrate("eco", steady({l: l != 5 and TOTAL for l in range(model.LANES)}), 600)
    refusals = [r.refusals for row in trace for r in row.granted if not r.total]
    assert len(refusals) > 100 and max(refusals) == 1

    # Lane 0 shows totals to bank 0 from two registers and its third register goes to bank 1, so no
    # total wins bank 0 in the cycle before each showing of lane 5's reaction. It is never granted.
    def supply(lane, cycle):
        if lane == 0:
            return model.Request(TOTAL, 0) if cycle % 3 != 2 else model.Request(REACTION, 1)
        if lane == 5:
            return model.Request(REACTION, 0) if cycle % 3 == 0 else None
        return None

    trace = model.arbitrate("eco", supply, 300)
    assert trace[0].valid >> 5 & 1 and not any(row.grant[0] >> 5 & 1 for row in trace)


def test_one_kind_among_itself_has_no_bound():
    # The round robin keeps one order for both kinds. After each total of lane 0 the reactions
    # start again at lane 1, so lane 2 is never granted.
    trace = model.arbitrate("eco", steady({0: TOTAL, 1: REACTION, 2: REACTION}), 300)
    assert winners(trace)[:6] == [0, 1, 0, 1, 0, 1]
    assert not any(row.grant[0] >> 2 & 1 for row in trace)
    base = model.arbitrate("base", steady({0: TOTAL, 1: REACTION, 2: REACTION}), 6)
    assert winners(base) == [0, 1, 2, 0, 1, 2]


def test_base_bound_with_every_lane_requesting():
    # eight lanes at one bank in every cycle: a request is refused at most seven times (21 cycles)
    for seed in range(4):
        rng = random.Random(seed)
        trace = model.arbitrate("base", lambda lane, cycle: model.Request(rng.random() < 0.3, 0), 1500)
        assert max(r.refusals for row in trace for r in row.granted) == 7


def test_reset_clears_the_total_flop_and_the_order():
    for revision, first in (("eco", 1), ("base", 1)):
        arbiter = arbiter_after(revision, 2, total_won=True)
        arbiter.step(0, 0, [0] * model.LANES, reset=True)
        assert not arbiter.total_won and not arbiter.win_valid
        # lanes 1 and 6 send totals, lane 5 a reaction
        assert arbiter.grant(0b1100010, 0b1000010, [0] * model.LANES) == 1 << first
    stale = arbiter_after("eco", 2, total_won=True)
    assert stale.grant(0b1100010, 0b1000010, [0] * model.LANES) == 1 << 5


def test_revision_is_checked():
    with pytest.raises(model.ModelError):
        model.BankArbiter(0, "rev_b")


# ARBITRATION CASES

def replay_arbiter_case(folder):
    """Grants of the committed inputs through eight fresh arbiters, and the committed grants."""
    def words(name):
        return [int(line, 16) for line in (folder / name).read_text().splitlines()[1:]]
    cycles, revision = words("meta.hex")
    arbiters = [model.BankArbiter(b, model.REVISIONS[revision]) for b in range(model.BANKS)]
    replayed = []
    for word in words("lanes.hex"):
        bank = [(word >> (3 * l)) & 7 for l in range(model.LANES)]
        grants = [a.step(word >> 32 & 0xFF, word >> 24 & 0xFF, bank, reset=bool(word >> 40)) for a in arbiters]
        replayed.append(sum(g << (model.LANES * b) for b, g in enumerate(grants)))
    assert len(replayed) == cycles
    return replayed, words("grant.hex")


def test_arbiter_cases_replay_open_loop():
    import gen_cases
    folders = sorted((gen_cases.ROOT / "tests" / "cases").glob("arb_*"))
    assert [f.name for f in folders] == ["arb_base_every_bank", "arb_base_one_bank",
                                         "arb_eco_every_bank", "arb_eco_one_bank"]
    for folder in folders:
        replayed, committed = replay_arbiter_case(folder)
        assert replayed == committed, folder.name


def test_arbiter_replay_rejects_an_edited_grant(tmp_path):
    import gen_cases
    import shutil
    copy = tmp_path / "arb_eco_one_bank"
    shutil.copytree(gen_cases.ROOT / "tests" / "cases" / "arb_eco_one_bank", copy)
    lines = (copy / "grant.hex").read_text().splitlines()
    lines[700] = f"{int(lines[700], 16) ^ 0b11:016x}"
    (copy / "grant.hex").write_text("\n".join(lines) + "\n")
    replayed, committed = replay_arbiter_case(copy)
    assert replayed != committed


def test_base_has_no_bound_with_fewer_lanes():
    # Lanes 0 to 5 show bank 0 in every cycle and lane 7 in one turn of three. The winners repeat
    # every six cycles, a multiple of three, so after its first win lane 7 always shows bank 0 in a
    # cycle where the order passes it by.
    def supply(lane, cycle):
        if lane <= 5:
            return model.Request(REACTION, 0)
        if lane == 7:
            return model.Request(REACTION, 0 if cycle % 3 == 0 else 1)
        return None

    for revision in model.REVISIONS:
        trace = model.arbitrate(revision, supply, 600)
        assert winners(trace)[:8] == [0, 1, 2, 3, 4, 5, 7, 0]
        assert sum(row.grant[0] >> 7 & 1 for row in trace) == 1
