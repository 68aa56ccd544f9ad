# ============================================================================
# test_scheduler_work_queue.py : work item order, contents and deadline
# ============================================================================

from model.formats import Status
from tests.scheduler.scheduler_support import Driver, user


def test_items_follow_last_symbol(tables):
    drive = Driver(tables)
    drive.sched.write_entry(5, user(0, prb=1, n_symb=4))
    drive.sched.write_entry(2, user(0, prb=2, n_symb=14))
    drive.sched.write_entry(9, user(1, prb=3, start_symbol=4, n_symb=10))
    drive.sched.write_entry(1, user(1, prb=4, n_symb=14))
    drive.sched.write_entry(7, user(0, prb=5, start_symbol=6, n_symb=4))

    drive.sched.slot_start(0)
    issued = {}
    for symbol in range(14):
        drive.sched.sym_done(0, 0, symbol)
        issued[symbol] = [item.context for item in drive.collect()]
        drive.finish_items()
    assert issued[3] == [5]
    assert issued[9] == [7]
    assert issued[13] == [2]

    drive.sched.slot_start(1)
    issued = {}
    for symbol in range(14):
        drive.sched.sym_done(1, 1, symbol)
        issued[symbol] = [(item.context, item.final) for item in drive.collect()]
        drive.finish_items()
    assert issued[3] == [(5, True)]
    assert issued[9] == [(7, True)]
    # finishing users first at equal last symbol, then entry index
    assert issued[13] == [(2, True), (1, False), (9, False)]


def test_item_fields(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(100, prb=30, hop=2, n_prb=3, reps_log2=2))
    drive.sched.write_entry(1, user(100, prb=10, hop=10))
    for slot in range(100, 104):
        drive.slot(slot)
    items = [item for item in drive.sched.items if item.context == 0]
    assert [item.repetition for item in items] == [0, 1, 2, 3]
    assert [item.hop for item in items] == [0, 1, 0, 1]
    assert [item.buffer for item in items] == [0, 1, 0, 1]
    assert [(item.first, item.final) for item in items] == [(True, False), (False, False),
                                                            (False, False), (False, True)]
    assert [item.column for item in items] == [1, 0, 0, 0]
    assert items[0].units[:4] == [0, 1, 2, 0]
    assert all(item.link_ok for item in items)


def test_work_left_past_deadline_is_flushed(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(0, prb=1, reps_log2=2))
    drive.sched.write_entry(1, user(0, prb=2, reps_log2=2))
    drive.sched.write_entry(2, user(0, prb=3, reps_log2=2))
    drive.slot(0)
    drive.sched.slot_start(1)
    drive.symbols(1, finish=False)
    # entry 1's item of slot 1 is done, entries 0 and 2 are still in the back end
    first, second, third = list(drive.in_flight)
    drive.in_flight.remove(second)
    drive.sched.item_done(second.context, second.final)
    drive.slot(2, finish=False)
    drive.sched.slot_start(3)
    assert drive.sched.overrun
    assert drive.statuses() == [(0, 3, Status.FLUSHED), (2, 3, Status.FLUSHED)]
    assert drive.sched.drops == []
    drive.finish_items()
    assert sorted(drive.sched.drops) == [0, 2]
    assert drive.sched.free_unit_count() == 47


def test_item_never_issued_by_deadline(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(0, prb=1, reps_log2=2))
    drive.sched.slot_start(0)
    drive.symbols(0, symbols=range(13))
    drive.sched.slot_start(1)
    drive.sched.slot_start(2)
    assert drive.statuses() == [(0, 3, Status.FLUSHED)]
    assert drive.sched.drops == [0]
    assert drive.sched.free_unit_count() == 48


def test_symbol_with_substitute_samples_cuts_user(tables):
    drive = Driver(tables)
    drive.sched.write_entry(0, user(0, prb=1))
    drive.sched.slot_start(0)
    drive.symbols(0, symbols=range(6))
    drive.symbols(0, symbols=[6], link_ok=False)
    drive.symbols(0, symbols=range(7, 14))
    assert drive.statuses() == [(0, 0, Status.LINK_LOST)]
    assert drive.sched.items == []
    assert drive.sched.drops == [0]


# ============================================================================
# Final items first
# ============================================================================

# combiner clocks of one item by PRB count, and core clocks of one symbol at 2 samples in 3
ITEM_CLOCKS = {1: 849, 2: 1605}
SYMBOL_CLOCKS = 1644


def mixed_finish(tables):
    """Five 2-PRB users in their last repetition end at symbol 13, eight format 4
    users in their first of four end at symbol 12, all in slot 1 (18 PRB-users)."""
    drive = Driver(tables)
    for entry in range(5):
        drive.sched.write_entry(entry, user(0, prb=2 * entry, n_prb=2))
    for entry in range(5, 13):
        drive.sched.write_entry(entry, user(1, prb=10 + (entry - 5) // 4, format4=1, occ_len4=1,
                                            occ_index=(entry - 5) % 4, n_symb=13, reps_log2=2,
                                            payload_bits=11))
    drive.slot(0)
    drive.sched.slot_start(1)
    issued = []
    for symbol in range(14):
        drive.sched.sym_done(1, 1, symbol)
        issued += [(symbol, item) for item in drive.collect()]
    return issued


def last_final_done(issued):
    """Back end clocks from the symbol 13 event to the end of the last final item,
    items taken one at a time in issue order from their symbol event on."""
    free = 0
    last = 0
    for symbol, item in issued:
        free = max(free, symbol * SYMBOL_CLOCKS) + ITEM_CLOCKS[item.cfg.prbs]
        if item.final:
            last = free
    return last - 13 * SYMBOL_CLOCKS


def test_final_items_ahead_of_non_final(tables):
    issued = mixed_finish(tables)
    order = [(item.context, item.final) for _, item in issued]
    assert order == [(entry, True) for entry in range(5)] + [(entry, False) for entry in range(5, 13)]
    # the non-final items wait for the finals although their symbol came first
    assert all(symbol == 13 for symbol, _ in issued)
    assert last_final_done(issued) == 5 * ITEM_CLOCKS[2]
