# ============================================================================
# vectors.py : testbench vectors for one case file
# ============================================================================

import argparse
import dataclasses
import json
import sys
from pathlib import Path

import numpy as np

from model import formats
from model.formats import Status, UserConfig

ROOT = Path(__file__).resolve().parent.parent

# Outages up to this length are played at the link pins. A longer one is
# spliced into the slot stream, because the bridge model and the testbench
# both run through every substitute slot of an outage in real time.
PIN_OUTAGE_SLOTS = 64

LINK_BITS_PER_US = 491.52


# ============================================================================
# Entry packing
# ============================================================================

USER_CFG_FIELDS = (
    ("format4", 1), ("n_symb", 4), ("start_symbol", 4), ("add_dmrs", 1), ("pi2bpsk", 1),
    ("reps_log2", 2), ("first_slot", 15), ("start_prb", 7), ("second_hop_prb", 7),
    ("n_prb", 5), ("occ_len4", 1), ("occ_index", 2), ("payload_bits", 11), ("rnti", 16),
    ("data_id", 10), ("hop_id", 10), ("group_hopping", 2), ("llr_shift", 4),
)

ENTRY_WORD_FIELDS = (
    (0, 0, "format4", 1), (0, 1, "add_dmrs", 1), (0, 2, "pi2bpsk", 1), (0, 3, "occ_len4", 1),
    (0, 4, "occ_index", 2), (0, 6, "reps_log2", 2), (0, 8, "n_symb", 4),
    (0, 12, "start_symbol", 4), (0, 16, "n_prb", 5), (0, 22, "group_hopping", 2),
    (0, 24, "llr_shift", 4), (1, 0, "start_prb", 7), (1, 8, "second_hop_prb", 7),
    (1, 16, "first_slot", 15), (2, 0, "payload_bits", 11), (2, 16, "rnti", 16),
    (3, 0, "data_id", 10), (3, 16, "hop_id", 10),
)


def pack_user_cfg(cfg):
    """user_cfg_t as an integer, first field in the most significant bits."""
    value = 0
    for name, width in USER_CFG_FIELDS:
        value = (value << width) | (int(getattr(cfg, name)) & ((1 << width) - 1))
    return value


def pack_entry_words(cfg):
    """Words 0 to 3 of a host user entry."""
    words = [0, 0, 0, 0]
    for word, shift, name, width in ENTRY_WORD_FIELDS:
        words[word] |= (int(getattr(cfg, name)) & ((1 << width) - 1)) << shift
    return words


# ============================================================================
# Case files
# ============================================================================

def load_case(path):
    case = json.loads(Path(path).read_text())
    case.setdefault("name", Path(path).stem)
    case.setdefault("n_rb", 51)
    case.setdefault("link_first_slot", 100)
    case.setdefault("noise", 1.0)
    case.setdefault("level", -15.0)
    case.setdefault("seed", 1)
    case.setdefault("drops", [])
    case.setdefault("slips", [])
    case.setdefault("expect", [])
    return case


def case_users(case):
    """(entry, UserConfig, window slot, channel settings, payload) of every user."""
    rng = np.random.default_rng(case["seed"])
    users = []
    for spec in case["users"]:
        fields = dict(spec.get("cfg", {}))
        start = spec["start"]
        fields["first_slot"] = (case["link_first_slot"] + start) % formats.SLOTS_PER_WRAP
        cfg = UserConfig(**fields)
        payload = spec.get("payload")
        if payload is None:
            payload = rng.integers(0, 2, cfg.payload_bits).tolist()
        users.append((spec["entry"], cfg, start, spec, payload))
    return users


def window_slots(case, users):
    last = max((start + cfg.repetitions for _, cfg, start, spec, _ in users
                if spec.get("transmit", True)), default=2)
    return max(case.get("window_slots", 0), last + 1)


# ============================================================================
# Model run
# ============================================================================

def link_streams(case, users, tables):
    from model import channel, link, tx

    n_rb = case["n_rb"]
    slots = window_slots(case, users)
    seeds = np.random.default_rng(case["seed"] + 1000).integers(0, 1 << 31, len(users) + 1)
    channels = []
    for (entry, cfg, start, spec, payload), seed in zip(users, seeds):
        if not spec.get("transmit", True):
            continue
        signal = tx.transmit_slots(cfg, np.asarray(payload), tables, n_rb)
        channels.append(channel.Channel(
            signal, start_slot=start, snr_db=spec.get("snr_db", 10.0),
            delay_spread=spec.get("delay_spread", 100e-9),
            frequency_offset=spec.get("frequency_offset", 0.0),
            timing_offset=spec.get("timing_offset", 0), rng=int(seed)))
    samples = channel.mix(channels, noise=case["noise"], level=case["level"],
                          n_samples=slots * formats.SAMPLES_PER_SLOT, rng=int(seeds[-1]))
    drops = [(group, first * link.BITS_PER_SAMPLE, count * link.BITS_PER_SAMPLE)
             for group, first, count in case["drops"]]
    slips = [(group, sample) for group, sample in case["slips"]]
    outages = []
    if pin_outage(case):
        outage = case["outage"]
        first = outage["at"] * formats.SAMPLES_PER_SLOT + outage.get("index", 0)
        outages.append((first, outage["slots"] * formats.SAMPLES_PER_SLOT))
    return link.serialize(samples, case["link_first_slot"], drops=drops, slips=slips, outages=outages)


def pin_outage(case):
    outage = case.get("outage")
    return bool(outage) and outage["slots"] <= PIN_OUTAGE_SLOTS


def outage_blocks(first_slot, count):
    """Substitute slots of a long outage, played at the slot level only."""
    from model.bridge import SlotBlock

    empty = np.zeros((formats.ANTENNAS, formats.SAMPLES_PER_SLOT, 2), dtype=np.int64)
    link_ok = np.zeros(formats.SAMPLES_PER_SLOT, dtype=bool)
    for offset in range(count):
        slot = (first_slot + offset) % formats.SLOTS_PER_WRAP
        yield SlotBlock(slot, empty, link_ok, False, formats.SAMPLES_PER_SLOT)


def reset_points(case, gaps=()):
    """Domain resets of a case as (bit time, domain, length in bits or None)."""
    from model import link

    points = []
    for reset in case.get("resets", []):
        bit = (reset["slot"] * formats.SAMPLES_PER_SLOT + reset["index"]) * link.BITS_PER_SAMPLE
        bit += int(link.stopped_before(bit, gaps))
        length = reset.get("length_us")
        points.append((bit, reset["domain"], None if length is None else length * LINK_BITS_PER_US))
    return points


def receiver_users(users):
    """Entries as the receiver takes them, late ones written after a core or pin reset."""
    return [(entry, cfg, "reset") if spec.get("late") else (entry, cfg) for entry, cfg, _, spec, _ in users]


def run_case(case, tables, pins=None):
    """Model run of a case. pins replaces the case's own link streams."""
    from model.bridge import Bridge, LossEvent
    from model.receiver import Receiver

    users = case_users(case)
    if pins is None:
        pins = link_streams(case, users, tables)
    blocks, events = Bridge().run(pins["L"], pins["R"], pins["masks"], pins["gaps"],
                                  reset_points(case, pins["gaps"]))

    outage = case.get("outage")
    if outage and not pin_outage(case):
        # the outage is cut in at a slot boundary, with the slot arithmetic kept
        at = (case["link_first_slot"] + outage["at"]) % formats.SLOTS_PER_WRAP
        cut = next(i for i, block in enumerate(blocks) if block.slot == at)
        jump = outage["slots"]
        tail = []
        for block in blocks[cut:]:
            tail.append(block._replace(slot=(block.slot + jump) % formats.SLOTS_PER_WRAP))
        kept = [e for e in events if e.slot not in {b.slot for b in blocks[cut:]}]
        moved = [e._replace(slot=(e.slot + jump) % formats.SLOTS_PER_WRAP)
                 for e in events if e.slot in {b.slot for b in blocks[cut:]}]
        events = kept + [LossEvent(at, 0, formats.LossCause.CLOCK_LOST)] + moved
        blocks = blocks[:cut] + list(outage_blocks(at, jump)) + tail

    receiver = Receiver(tables, case["n_rb"])
    output = receiver.run(blocks, events, receiver_users(users))
    return users, pins, blocks, events, output


def check_expectations(case, users, output):
    """Problems found against the case's expected statuses and sent payloads."""
    problems = []
    results = [formats.unpack_result(words) for words in output.results]
    sent = {entry: payload for entry, _, _, _, payload in users}
    for expect in case["expect"]:
        entry = expect["entry"]
        found = [r for r in results if r["entry"] == entry]
        statuses = [r["status"].name for r in found]
        if statuses != [expect["status"]]:
            problems.append(f"entry {entry}: {statuses}, expected [{expect['status']}]")
            continue
        if expect["status"] == "OK" and expect.get("payload", True) \
                and found[0]["payload"] != list(sent[entry]):
            problems.append(f"entry {entry}: payload differs from the one sent")
    return problems


# ============================================================================
# Vector files
# ============================================================================

def write_vectors(case, tables, folder):
    users, pins, blocks, events, output = run_case(case, tables)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # one byte per DDR bit time: bits 0 to 3 data pairs, bit 4 frame pair, bit 7 clock present
    for group in ("L", "R"):
        stream = pins[group].astype(np.uint8) | (pins["masks"][group].astype(np.uint8) << 7)
        stream.tofile(folder / f"link_{group}.bin")
    with open(folder / "gaps.txt", "w") as gaps:
        for bit, count in pins["gaps"]:
            gaps.write(f"{bit} {count}\n")

    with open(folder / "host.txt", "w") as host:
        host.write(f"n_rb {case['n_rb']}\n")
        for entry, cfg, *_ in users:
            for word, value in enumerate(pack_entry_words(cfg)):
                host.write(f"entry {entry} {word} {value:08x}\n")
            host.write(f"entry {entry} 4 00000001\n")

    with open(folder / "soft.txt", "w") as soft:
        for trace in output.trace:
            values = " ".join(str(int(v)) for v in trace.acc)
            soft.write(f"{trace.context} {trace.slot} {trace.repetition} {values}\n")

    with open(folder / "records.txt", "w") as records:
        for record in output.records:
            records.write(" ".join(f"{word:09x}" for word in record) + "\n")

    with open(folder / "results.txt", "w") as results:
        for record in output.results:
            results.write(" ".join(f"{word:08x}" for word in record) + "\n")

    with open(folder / "events.txt", "w") as log:
        for event in events:
            log.write(" ".join(v if isinstance(v, str) else str(int(v)) for v in event)
                      + f" {type(event).__name__}\n")

    problems = check_expectations(case, users, output)
    summary = {"case": case["name"], "results": len(output.results), "soft_slots": len(output.trace),
               "records": len(output.records), "problems": problems}
    (folder / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="write testbench vectors for case files")
    parser.add_argument("cases", nargs="+", help="case files (tests/cases/*.json)")
    parser.add_argument("--out", default=str(ROOT / "build" / "vectors"))
    parser.add_argument("--strict", action="store_true",
                        help="exit with 1 when a case misses its expected results")
    args = parser.parse_args(argv)

    from model import tables as table_file
    tables = table_file.load()
    failed = False
    for path in args.cases:
        case = load_case(path)
        summary = write_vectors(case, tables, Path(args.out) / case["name"])
        print(f"{case['name']}: {summary['results']} results, {summary['records']} records, "
              f"{len(summary['problems'])} problems")
        for problem in summary["problems"]:
            print(f"  {problem}")
        failed |= bool(summary["problems"])
    return 1 if failed and args.strict else 0


if __name__ == "__main__":
    sys.exit(main())
