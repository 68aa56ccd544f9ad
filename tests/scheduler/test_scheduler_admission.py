# ============================================================================
# test_scheduler_admission.py : admission rules and PRB map of the model
# ============================================================================

from model.formats import Status
from model.scheduler import ACC_BLOCKS, accumulator_blocks
from tests.scheduler.scheduler_support import Driver, user


def test_user_admitted_and_mapped(tables):
    drive = Driver(tables)
    drive.sched.write_entry(3, user(10, prb=7, hop=40, n_prb=2))
    drive.sched.slot_start(10)
    assert drive.sched.maps[-1].prbs[:3] == [7, 8, 127]
    assert drive.sched.entries[3].admitted
    assert drive.sched.entries[3].units == [0, 1]
    drive.symbols(10)
    drive.sched.slot_start(11)
    assert drive.sched.maps[-1].prbs[:3] == [40, 41, 127]
    assert drive.sched.maps[-1].buffer == 1


def test_seventeenth_user_rejected(tables):
    drive = Driver(tables)
    for entry in range(17):
        drive.sched.write_entry(entry, user(5, prb=entry * 2))
    drive.sched.slot_start(5)
    assert drive.statuses() == [(16, 5, Status.REJECTED)]
    assert sum(e.admitted for e in drive.sched.entries) == 16


def test_prb_limit_checked_on_both_hops(tables):
    drive = Driver(tables)
    for entry in range(7):
        drive.sched.write_entry(entry, user(2, prb=2 * entry, n_prb=2, pi2bpsk=1))
    drive.sched.write_entry(20, user(2, prb=14, hop=40, format4=1))
    drive.sched.write_entry(21, user(2, prb=15, hop=41))
    # hop A stays at 16 PRBs on the shared PRB 14, hop B would reach 17
    drive.sched.write_entry(22, user(2, prb=14, hop=42, format4=1, occ_index=1))
    drive.sched.write_entry(23, user(2, prb=14, hop=40, format4=1, occ_index=1))
    drive.sched.slot_start(2)
    assert drive.statuses() == [(22, 2, Status.REJECTED)]
    assert drive.sched.entries[23].admitted


def test_prb_limit_over_later_slots_of_window(tables):
    drive = Driver(tables)
    for entry in range(16):
        drive.sched.write_entry(entry, user(4, prb=entry, hop=entry, reps_log2=2))
    drive.sched.write_entry(16, user(0, prb=30, hop=31, reps_log2=3))
    for slot in range(4):
        drive.slot(slot)
    drive.sched.slot_start(4)
    # entry 16 still occupies PRB 30 or 31 in slots 4..7, so one new user is over the limit
    rejected = [s for s in drive.statuses() if s[2] == Status.REJECTED]
    assert rejected == [(15, 4, Status.REJECTED)]


def test_sixteen_prb_user_with_far_second_hop(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(8, prb=0, hop=35, n_prb=16, reps_log2=3))
    for slot in range(8, 16):
        drive.slot(slot)
        expected = list(range(16)) if slot % 2 == 0 else list(range(35, 51))
        assert drive.sched.maps[-1].prbs == expected
    assert [item.column for item in drive.sched.items] == [0] * 8


def test_format4_users_share_a_column(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(1, prb=20, format4=1, occ_len4=0, occ_index=0))
    drive.sched.write_entry(1, user(1, prb=20, format4=1, occ_len4=0, occ_index=1))
    drive.sched.write_entry(2, user(1, prb=3))
    drive.slot(1)
    assert drive.sched.maps[-1].prbs[:3] == [3, 20, 127]
    columns = {item.context: item.column for item in drive.sched.items}
    assert columns == {0: 1, 1: 1, 2: 0}


def test_users_ending_in_previous_slot_count_as_gone(tables):
    """Directed case (a): sixteen users end in n-1, sixteen others start in n."""
    drive = Driver(tables)
    for entry in range(16):
        drive.sched.write_entry(entry, user(0, prb=entry))
    drive.slot(0)
    for entry in range(16, 32):
        drive.sched.write_entry(entry, user(2, prb=entry + 10))
    drive.sched.slot_start(1)
    # final items of slot 1 are still in the back end when slot 2 starts
    drive.symbols(1, finish=False)
    drive.sched.slot_start(2)
    assert drive.statuses() == []
    assert sum(e.admitted for e in drive.sched.entries) == 32
    assert drive.sched.free_unit_count() == 16
    drive.finish_items()
    assert drive.sched.free_unit_count() == 32


def mixed_slot(first, prb=0):
    """One format 3 user on 12 PRBs and fifteen format 4 users stacked four to a
    PRB on the next 4 PRBs, 27 PRB-users in 16 PRBs."""
    users = [user(first, prb=prb, n_prb=12)]
    users += [user(first, prb=prb + 12 + k // 4, format4=1, occ_len4=1, occ_index=k % 4)
              for k in range(15)]
    return users


def test_prb_user_cap_rejects_mixed_slot(tables):
    drive = Driver(tables)
    for entry, cfg in enumerate(mixed_slot(0)):
        drive.sched.write_entry(entry, cfg)
    drive.sched.slot_start(0)
    # 12 + 6 PRB-users reach the cap, entry 7 is the first user over it
    assert drive.statuses() == [(entry, 0, Status.REJECTED) for entry in range(7, 16)]
    assert [entry for entry in range(16) if drive.sched.entries[entry].admitted] == list(range(7))
    assert drive.sched.free_unit_count() == 48 - 18


def test_store_units_never_exhausted(tables):
    """The mix ends in slot 1 with its items still in the back end while the same
    mix starts in slot 2. The cap leaves each side at 18 units."""
    drive = Driver(tables)
    for entry, cfg in enumerate(mixed_slot(0)):
        drive.sched.write_entry(entry, cfg)
    drive.slot(0)
    drive.sched.slot_start(1)
    drive.symbols(1, finish=False)
    assert drive.sched.free_unit_count() == 48 - 18
    for offset, cfg in enumerate(mixed_slot(2, prb=30)):
        drive.sched.write_entry(16 + offset, cfg)
    drive.sched.slot_start(2)
    rejected = [s[0] for s in drive.statuses() if s[2] == Status.REJECTED]
    assert rejected == list(range(7, 16)) + list(range(16 + 7, 32))
    assert drive.sched.free_unit_count() == 48 - 36
    held = [unit for entry in drive.sched.entries if entry.admitted for unit in entry.units]
    assert sorted(held) == list(range(36))
    drive.finish_items()
    assert drive.sched.free_unit_count() == 48 - 18


# ============================================================================
# PRB sharing
# ============================================================================

def format4(first, prb, occ_index, **fields):
    fields.setdefault("occ_len4", 1)
    return user(first, prb=prb, format4=1, occ_index=occ_index, **fields)


def admitted_after(tables, configs, slot=1):
    drive = Driver(tables)
    for entry, cfg in enumerate(configs):
        drive.sched.write_entry(entry, cfg)
    drive.sched.slot_start(slot)
    return [entry for entry in range(len(configs)) if drive.sched.entries[entry].admitted]


def test_format4_same_occ_on_one_prb_rejected(tables):
    assert admitted_after(tables, [format4(1, 9, 2), format4(1, 9, 2)]) == [0]


def test_format4_distinct_occ_share(tables):
    configs = [format4(1, 9, index) for index in range(4)]
    assert admitted_after(tables, configs) == [0, 1, 2, 3]


def test_format4_sharing_needs_equal_dmrs(tables):
    base = dict(start_symbol=0, n_symb=14, add_dmrs=0, hop_id=5, group_hopping=1)
    variants = [dict(base, occ_len4=0), dict(base, n_symb=12), dict(base, start_symbol=1, n_symb=13),
                dict(base, add_dmrs=1), dict(base, hop_id=6), dict(base, group_hopping=2)]
    for variant in variants:
        fields = dict(variant)
        occ_len4 = fields.pop("occ_len4", 1)
        configs = [format4(1, 9, 0, **base), format4(1, 9, 1, occ_len4=occ_len4, **fields)]
        assert admitted_after(tables, configs) == [0], variant


def test_format3_never_shares(tables):
    assert admitted_after(tables, [user(1, prb=4, n_prb=3), user(1, prb=6)]) == [0]
    assert admitted_after(tables, [format4(1, 6, 0), user(1, prb=4, n_prb=3)]) == [0]
    assert admitted_after(tables, [user(1, prb=4, n_prb=3), format4(1, 6, 0)]) == [0]


def test_sharing_checked_over_window(tables):
    """Entry 1 meets entry 0 in its first slot, entry 2 only in its second."""
    drive = Driver(tables)
    drive.sched.write_entry(0, format4(0, 3, 1, hop=20, reps_log2=2))
    drive.slot(0)
    drive.sched.write_entry(1, format4(1, 20, 1, hop=7))
    drive.sched.write_entry(2, format4(1, 21, 1, hop=3))
    drive.sched.slot_start(1)
    # entry 0 is on PRB 20 in slot 1 and on PRB 3 in slot 2
    assert drive.statuses() == [(1, 1, Status.REJECTED), (2, 1, Status.REJECTED)]


def test_accumulator_space_checked(tables):
    drive = Driver(tables)
    big = user(0, prb=0, n_prb=16)
    assert accumulator_blocks(big, tables.dmrs_symbols) == ACC_BLOCKS
    drive.sched.write_entry(0, big)
    drive.sched.write_entry(1, user(0, prb=5, format4=1, occ_len4=1))
    drive.sched.slot_start(0)
    assert drive.statuses() == [(1, 0, Status.REJECTED)]


def test_candidates_taken_in_entry_order(tables):
    drive = Driver(tables)
    for entry in range(15):
        drive.sched.write_entry(entry + 2, user(3, prb=entry))
    drive.sched.write_entry(30, user(3, prb=45))
    drive.sched.write_entry(1, user(3, prb=50))
    drive.sched.slot_start(3)
    assert drive.statuses() == [(30, 3, Status.REJECTED)]
    assert drive.sched.entries[1].admitted


def test_host_write_in_activation_slot(tables):
    drive = Driver(tables)
    assert drive.sched.write_entry(4, user(6, prb=1))
    assert drive.sched.write_entry(4, user(6, prb=2))
    drive.sched.slot_start(6)
    assert drive.sched.entries[4].cfg.start_prb == 2
    assert not drive.sched.write_entry(4, user(9, prb=3))
    assert drive.sched.refused == [4]
    assert drive.sched.entries[4].cfg.start_prb == 2
    drive.symbols(6)
    drive.slot(7)
    # the result is pending until released, so the entry stays closed
    assert not drive.sched.write_entry(4, user(9, prb=3))
    drive.sched.check(7, True)
    drive.decode_all()
    assert drive.sched.write_entry(4, user(9, prb=3))


def test_disarm_cancels_entry(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(2))
    drive.sched.write_entry(0, user(2), arm=False)
    drive.slot(2)
    assert drive.sched.items == [] and drive.statuses() == []


def test_entry_out_of_range_rejected(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(1, prb=50, n_prb=2))
    drive.sched.write_entry(1, user(1, prb=0, n_prb=7))
    drive.sched.write_entry(2, user(1, prb=3, n_symb=12, start_symbol=4))
    drive.sched.write_entry(3, user(1, prb=4, format4=1, occ_len4=0, occ_index=2))
    drive.sched.write_entry(4, user(1, prb=5, payload_bits=2))
    drive.sched.write_entry(5, user(1, prb=6))
    drive.sched.slot_start(1)
    assert drive.statuses() == [(entry, 1, Status.REJECTED) for entry in range(5)]
