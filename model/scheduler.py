# ============================================================================
# scheduler.py : slot scheduler and result release, bit-exact
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

from model import formats
from model.formats import Status, WorkItem


# ============================================================================
# Sizes
# ============================================================================

SLOT_WRAP        = formats.SLOTS_PER_WRAP
HALF_WRAP        = SLOT_WRAP // 2
ACC_BLOCK_VALUES = 72
ACC_BLOCKS       = formats.ACCUMULATOR_VALUES // ACC_BLOCK_VALUES
MAX_REPETITIONS  = 8
PRB_CODES        = 65
PRB_USER_CAP     = 18


# ============================================================================
# Slot and sample arithmetic
# ============================================================================

def slot_delta(a, b):
    """a - b on the wrapped slot number, as a signed value in -10240 .. 10239."""
    delta = (a - b) % SLOT_WRAP
    return delta - SLOT_WRAP if delta >= HALF_WRAP else delta


def point_before(slot_a, index_a, slot_b, index_b):
    delta = slot_delta(slot_a, slot_b)
    return delta < 0 or (delta == 0 and index_a < index_b)


def last_sample(cfg):
    """Index of the last sample of the user's last symbol in its slot."""
    end_symbol = cfg.start_symbol + cfg.n_symb
    if end_symbol >= formats.SYMBOLS_PER_SLOT:
        return formats.SAMPLES_PER_SLOT - 1
    return formats.symbol_start(end_symbol) - 1


def accumulator_blocks(cfg, dmrs_symbols):
    """Accumulator blocks of 72 values charged for the user's E soft bits."""
    mask = int(dmrs_symbols[(cfg.n_symb - 4) * 2 + cfg.add_dmrs])
    data_symbols = cfg.n_symb - bin(mask & ((1 << cfg.n_symb) - 1)).count("1")
    if cfg.format4:
        per_symbol = (12 // cfg.n_sf) * cfg.qm
    else:
        per_symbol = cfg.n_prb * 12 * cfg.qm
    coded = per_symbol * data_symbols
    return -(-coded // ACC_BLOCK_VALUES)


def entry_valid(cfg, n_rb):
    """Field ranges checked at admission. A bad entry is rejected."""
    if cfg.validate():
        return False
    return cfg.start_prb + cfg.prbs <= n_rb and cfg.second_hop_prb + cfg.prbs <= n_rb


def dmrs_key(cfg):
    """Fields that must agree for format 4 users to share a PRB."""
    return (cfg.occ_len4, cfg.start_symbol, cfg.n_symb, cfg.add_dmrs, cfg.hop_id,
            cfg.group_hopping)


def prb_range(first, count):
    mask = 0
    for prb in range(first, min(first + count, PRB_CODES)):
        mask |= 1 << prb
    return mask


def status_record(entry, slot, status, payload_bits):
    return formats.pack_result(entry, slot, status, payload_bits)


# ============================================================================
# Entry state
# ============================================================================

@dataclass
class Entry:
    cfg: formats.UserConfig = None
    blocks: int = 0
    armed: bool = False
    admitted: bool = False
    cut: bool = False
    final_issued: bool = False
    combiner_held: bool = False
    next_rep: int = 0
    units: list = field(default_factory=list)
    outstanding: deque = field(default_factory=deque)

    def repetition(self, slot):
        return slot_delta(slot, self.cfg.first_slot)

    def in_window(self, slot):
        return 0 <= self.repetition(slot) < self.cfg.repetitions

    def hop_prbs(self, repetition):
        return prb_range(self.cfg.hop_prb(repetition), self.cfg.prbs)


# ============================================================================
# Release
# ============================================================================

@dataclass
class Pending:
    slot: int
    index: int
    payload_bits: int
    passed: bool = False


class Release:
    """Holds decoded results until the boundary check or a later loss point."""

    def __init__(self):
        self.pending = {}
        self.decoded = deque()
        self.output = []
        self.discarded = []
        self.pass_valid = False
        self.pass_slot = 0
        self.loss_valid = False
        self.loss_point = (0, 0)

    def status(self, entry, slot, status, payload_bits):
        self.output.append(status_record(entry, slot, status, payload_bits))

    def add(self, entry, slot, index, payload_bits):
        record = Pending(slot, index, payload_bits)
        if self.pass_valid and slot_delta(self.pass_slot, slot) >= 0:
            record.passed = True
        elif self.loss_valid and point_before(slot, index, *self.loss_point):
            record.passed = True
        self.pending[entry] = record
        self.forward()

    def check_pass(self, slot):
        self.pass_valid, self.pass_slot = True, slot
        self.loss_valid = False
        for entry in sorted(self.pending):
            record = self.pending[entry]
            if slot_delta(slot, record.slot) >= 0:
                record.passed = True
        self.forward()

    def loss(self, slot, index):
        self.pass_valid = False
        self.loss_valid, self.loss_point = True, (slot, index)
        for entry in sorted(self.pending):
            record = self.pending[entry]
            if record.passed:
                continue
            if point_before(record.slot, record.index, slot, index):
                record.passed = True
            else:
                self.status(entry, slot, Status.LINK_LOST, record.payload_bits)
                del self.pending[entry]
        self.forward()

    def flush(self, entry):
        record = self.pending.pop(entry, None)
        if record is not None:
            self.status(entry, record.slot, Status.FLUSHED, record.payload_bits)

    def decoder_reset(self):
        """A dec_clk reset clears the result FIFO and flushes every pending user."""
        self.decoded.clear()
        for entry in sorted(self.pending):
            self.flush(entry)

    def decoder_result(self, words):
        self.decoded.append(list(words))
        self.forward()

    def forward(self):
        while self.decoded:
            words = self.decoded[0]
            entry = words[0] & 0x1F
            slot = (words[0] >> 5) & 0x7FFF
            record = self.pending.get(entry)
            if record is None or record.slot != slot:
                self.discarded.append(self.decoded.popleft())
                continue
            if not record.passed:
                return
            self.output.append(self.decoded.popleft())
            del self.pending[entry]


# ============================================================================
# Scheduler
# ============================================================================

@dataclass
class MapLoad:
    slot: int
    buffer: int
    prbs: list


class Scheduler:
    """Admission, PRB map, work items, loss cut and release, in event order."""

    def __init__(self, tables, n_rb=51):
        self.n_rb = n_rb
        self.dmrs_symbols = [int(value) for value in tables.dmrs_symbols]
        self.entries = [Entry() for _ in range(formats.USER_ENTRIES)]
        self.release = Release()
        self.free_units = deque(range(formats.STORE_UNITS))
        self.map_bits = [0, 0]
        self.symbol_ok = [0, 0]
        self.held = [[], []]
        self.held_slot = [0, 0]
        self.current_slot = None
        self.combiner_blocks = 0
        self.overrun = False
        self.maps = []
        self.items = []
        self.drops = []
        self.refused = []

    @property
    def results(self):
        return self.release.output

    # ------------------------------------------------------------------------
    # Host entry writes
    # ------------------------------------------------------------------------

    def write_entry(self, index, cfg, arm=True):
        entry = self.entries[index]
        if entry.admitted or index in self.release.pending:
            self.refused.append(index)
            return False
        entry.cfg = cfg
        entry.blocks = 0 if cfg.validate() else accumulator_blocks(cfg, self.dmrs_symbols)
        entry.armed = bool(arm)
        return True

    # ------------------------------------------------------------------------
    # Slot start
    # ------------------------------------------------------------------------

    def slot_start(self, slot, link_ok=True):
        if self.current_slot is not None:
            expected = (self.current_slot + 1) % SLOT_WRAP
            self._skipped(expected, slot)
        buffer = slot & 1
        self._deadline(slot, buffer)

        self.held[buffer] = []
        occupancy, sharing, load, active, blocks_used = self._rebuild(slot)
        for index, entry in enumerate(self.entries):
            if not (entry.armed and entry.cfg.first_slot == slot):
                continue
            entry.armed = False
            if not link_ok:
                self._report(index, slot, Status.LINK_LOST)
            elif self._fits(entry, occupancy, sharing, load, active, blocks_used):
                self._admit(entry, occupancy, sharing, load)
                active += 1
                blocks_used += entry.blocks
            else:
                self._report(index, slot, Status.REJECTED)

        self.map_bits[buffer] = occupancy[0]
        self.symbol_ok[buffer] = 0
        prbs = [prb for prb in range(PRB_CODES) if (occupancy[0] >> prb) & 1][:formats.GRID_COLUMNS]
        prbs += [formats.UNUSED_PRB] * (formats.GRID_COLUMNS - len(prbs))
        self.maps.append(MapLoad(slot, buffer, prbs))
        self.current_slot = slot
        self._release_held()

    def _skipped(self, expected, slot):
        gap = (slot - expected) % SLOT_WRAP
        if gap == 0 or gap >= HALF_WRAP:
            return
        for index, entry in enumerate(self.entries):
            if entry.armed and (entry.cfg.first_slot - expected) % SLOT_WRAP < gap:
                entry.armed = False
                self._report(index, entry.cfg.first_slot, Status.LINK_LOST)

    def _deadline(self, slot, buffer):
        """Work of slot n-2 still open when slot n starts is flushed."""
        old_slot = (slot - 2) % SLOT_WRAP
        for index, entry in enumerate(self.entries):
            if not entry.admitted or entry.cut:
                continue
            late = buffer in entry.outstanding
            repetition = entry.repetition(old_slot)
            if 0 <= repetition < entry.cfg.repetitions and entry.next_rep <= repetition:
                late = True
            if not late:
                continue
            self.overrun = True
            if entry.final_issued:
                self.release.flush(index)
            else:
                self._cut(index, entry.cfg.last_slot(), Status.FLUSHED)

    def _rebuild(self, slot):
        """PRBs of the admitted users in each slot from n on. sharing[offset] maps a
        PRB to None when a format 3 user holds it, or to the DMRS key and OCC
        indices of the format 4 users on it. load[offset] counts PRB-users."""
        occupancy = [0] * MAX_REPETITIONS
        sharing = [dict() for _ in range(MAX_REPETITIONS)]
        load = [0] * MAX_REPETITIONS
        active = 0
        blocks_used = 0
        for entry in self.entries:
            if not entry.admitted or entry.cut or not entry.in_window(slot):
                continue
            active += 1
            blocks_used += entry.blocks
            repetition = entry.repetition(slot)
            for offset in range(entry.cfg.repetitions - repetition):
                self._occupy(entry.cfg, repetition + offset, occupancy, sharing, offset)
                load[offset] += entry.cfg.prbs
        return occupancy, sharing, load, active, blocks_used

    @staticmethod
    def _occupy(cfg, repetition, occupancy, sharing, offset):
        first = cfg.hop_prb(repetition)
        occupancy[offset] |= prb_range(first, cfg.prbs)
        if not cfg.format4:
            for prb in range(first, first + cfg.prbs):
                sharing[offset][prb] = None
            return
        key, indices = sharing[offset].get(first, (dmrs_key(cfg), 0))
        sharing[offset][first] = (key, indices | 1 << cfg.occ_index)

    @staticmethod
    def _shares_badly(cfg, repetition, sharing):
        """A PRB already held in this slot may be shared only by format 4 users of
        one DMRS key with distinct OCC indices."""
        first = cfg.hop_prb(repetition)
        held = [sharing.get(prb, False) for prb in range(first, first + cfg.prbs)]
        if not cfg.format4:
            return any(owner is not False for owner in held)
        owner = held[0]
        if owner is False:
            return False
        if owner is None:
            return True
        key, indices = owner
        return key != dmrs_key(cfg) or bool((indices >> cfg.occ_index) & 1)

    def _fits(self, entry, occupancy, sharing, load, active, blocks_used):
        if not entry_valid(entry.cfg, self.n_rb):
            return False
        if active >= formats.MAX_ACTIVE_USERS:
            return False
        if len(self.free_units) < entry.cfg.prbs:
            return False
        if blocks_used + entry.blocks > ACC_BLOCKS:
            return False
        for offset in range(entry.cfg.repetitions):
            joined = occupancy[offset] | entry.hop_prbs(offset)
            if bin(joined).count("1") > formats.GRID_COLUMNS:
                return False
            if self._shares_badly(entry.cfg, offset, sharing[offset]):
                return False
            if load[offset] + entry.cfg.prbs > PRB_USER_CAP:
                return False
        return True

    def _admit(self, entry, occupancy, sharing, load):
        entry.units = [self.free_units.popleft() for _ in range(entry.cfg.prbs)]
        for offset in range(entry.cfg.repetitions):
            self._occupy(entry.cfg, offset, occupancy, sharing, offset)
            load[offset] += entry.cfg.prbs
        entry.admitted = True
        entry.cut = False
        entry.final_issued = False
        entry.combiner_held = False
        entry.next_rep = 0
        entry.outstanding = deque()

    # ------------------------------------------------------------------------
    # Symbol events and work items
    # ------------------------------------------------------------------------

    def sym_done(self, buffer, slot, symbol, link_ok=True):
        if link_ok:
            self.symbol_ok[buffer] |= 1 << symbol
        finishing = []
        for index, entry in enumerate(self.entries):
            if not entry.admitted or entry.cut or entry.final_issued:
                continue
            repetition = entry.repetition(slot)
            last_symbol = entry.cfg.start_symbol + entry.cfg.n_symb - 1
            if repetition == entry.next_rep and repetition < entry.cfg.repetitions \
                    and last_symbol == symbol:
                if repetition == entry.cfg.repetitions - 1:
                    finishing.append(index)
                else:
                    self.held[buffer].append(index)
                    self.held_slot[buffer] = slot
        for index in finishing:
            self._issue(index, buffer, slot)
        self._release_held()

    def _finals_open(self, slot):
        return any(entry.admitted and not entry.cut and not entry.final_issued
                   and entry.repetition(slot) == entry.cfg.repetitions - 1
                   for entry in self.entries)

    def _release_held(self):
        """Non-final items of a slot go once every final item of that slot is issued,
        the older slot first, each in entry order."""
        if self.current_slot is None:
            return
        older = (self.current_slot + 1) & 1
        for buffer in (older, 1 - older):
            if not self.held[buffer] or self._finals_open(self.held_slot[buffer]):
                continue
            waiting, self.held[buffer] = sorted(self.held[buffer]), []
            for index in waiting:
                entry = self.entries[index]
                if entry.admitted and not entry.cut:
                    self._issue(index, buffer, self.held_slot[buffer])

    def _issue(self, index, buffer, slot):
        entry = self.entries[index]
        cfg = entry.cfg
        repetition = entry.repetition(slot)
        symbols = ((1 << cfg.n_symb) - 1) << cfg.start_symbol
        if self.symbol_ok[buffer] & symbols != symbols:
            self._cut(index, slot, Status.LINK_LOST)
            return

        below = self.map_bits[buffer] & ((1 << cfg.hop_prb(repetition)) - 1)
        first = repetition == 0
        final = repetition == cfg.repetitions - 1
        units = entry.units + [0] * (16 - len(entry.units))
        self.items.append(WorkItem(cfg=cfg, context=index, slot=slot, buffer=buffer,
                                   repetition=repetition, first=first, final=final,
                                   column=bin(below).count("1"), units=units, link_ok=True))
        entry.next_rep = repetition + 1
        entry.outstanding.append(buffer)

        if first:
            entry.combiner_held = True
            self.combiner_blocks += entry.blocks
            assert self.combiner_blocks <= ACC_BLOCKS, "accumulator overrun"
        if final:
            entry.final_issued = True
            entry.combiner_held = False
            self.combiner_blocks -= entry.blocks
            self.release.add(index, slot, last_sample(cfg), cfg.payload_bits)

    def item_done(self, context, final):
        entry = self.entries[context]
        assert entry.admitted and entry.outstanding, "item_done without an item"
        entry.outstanding.popleft()
        if not entry.outstanding and (final or entry.cut):
            self._free(context, dropped=entry.cut)

    # ------------------------------------------------------------------------
    # Link loss and boundary checks
    # ------------------------------------------------------------------------

    def loss(self, slot, index, cause=formats.LossCause.SYNC_ERROR):
        for number, entry in enumerate(self.entries):
            if not entry.admitted or entry.cut or entry.final_issued:
                continue
            if not point_before(entry.cfg.last_slot(), last_sample(entry.cfg), slot, index):
                self._cut(number, slot, Status.LINK_LOST)
        self.release.loss(slot, index)
        self._release_held()

    def check(self, slot, passed):
        if passed:
            self.release.check_pass(slot)
        else:
            self.loss(slot, 0, formats.LossCause.BOUNDARY_CHECK)

    def decoder_result(self, words):
        self.release.decoder_result(words)

    def decoder_reset(self):
        self.release.decoder_reset()

    # ------------------------------------------------------------------------
    # Cut and free
    # ------------------------------------------------------------------------

    def _report(self, index, slot, status):
        self.release.status(index, slot, status, self.entries[index].cfg.payload_bits)

    def _cut(self, index, slot, status):
        entry = self.entries[index]
        self._report(index, slot, status)
        entry.cut = True
        if entry.combiner_held:
            entry.combiner_held = False
            self.combiner_blocks -= entry.blocks
        if not entry.outstanding:
            self._free(index, dropped=True)

    def _free(self, index, dropped):
        entry = self.entries[index]
        for unit in entry.units:
            assert unit not in self.free_units, "store unit freed twice"
            self.free_units.append(unit)
        entry.units = []
        entry.admitted = False
        if dropped:
            self.drops.append(index)

    # ------------------------------------------------------------------------
    # State for checks
    # ------------------------------------------------------------------------

    def free_unit_count(self):
        return len(self.free_units)

    def busy_entries(self):
        return [index for index, entry in enumerate(self.entries)
                if entry.admitted or index in self.release.pending]
