#!/usr/bin/env python3
# Acton-BTAG reference model

import argparse
import collections
import dataclasses
import json
import math
import os
import random
import sys

# CORDIC word lengths, set by cordic_analysis.py
ROTATIONS = 14
XY_FRAC = 17
XY_BITS = XY_FRAC + 2
Z_BITS = 20

ENGINES = 4
CONES_PER_ENGINE = int(os.environ.get("BTAG_CONES_PER_ENGINE", "3"))
CHIP_CONES = ENGINES * CONES_PER_ENGINE
CONES_ALLOWED = (3, 4, 5)
CONE_SETS = 4
LIST_LENGTH = 16
WRITER_DELAY = 16
BUFFER_DELAY = 5
INPUT_LATENCY = WRITER_DELAY + BUFFER_DELAY
CONE_QUEUE_DEPTH = 8
RECORD_QUEUE_DEPTH = 32
DECISION_LATENCY = 13
RECORD_DELAY = 2
MISSED_LIMIT = 1023

ENTRY_LAST = 1 << 60
ENTRY_EMPTY = 1 << 61
ENTRY_LOSS = 1 << 62
ENTRY_USED = 1 << 63


def set_cones_per_engine(count):
    """Change CONES_PER_ENGINE and the chip cone capacity for everything that runs after the call."""
    global CONES_PER_ENGINE, CHIP_CONES
    if count not in CONES_ALLOWED:
        raise ValueError(f"CONES_PER_ENGINE must be one of {CONES_ALLOWED}, not {count}")
    CONES_PER_ENGINE = count
    CHIP_CONES = ENGINES * count


if CONES_PER_ENGINE not in CONES_ALLOWED:
    raise ValueError(f"BTAG_CONES_PER_ENGINE must be one of {CONES_ALLOWED}, not {CONES_PER_ENGINE}")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Sine and cosine

def cordic_constants(rotations=ROTATIONS, xy_frac=XY_FRAC, z_bits=Z_BITS):
    atan = [round(math.atan(2.0 ** -i) * 2 ** z_bits / (2 * math.pi)) for i in range(rotations)]
    gain = 1.0
    for i in range(rotations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return atan, round(2 ** xy_frac / gain)


ATAN, X_START = cordic_constants()


def sincos(phi):
    """Return (c, s), about 4096 cos and 4096 sin of the 12-bit azimuth, bit-exact with the CORDIC."""
    phi &= 0xFFF
    q = ((phi >> 11) ^ (phi >> 10)) & 1
    a = signed(phi - 2048 if q else phi, 12)
    x = X_START
    y = 0
    z = a << (Z_BITS - 12)
    for i in range(ROTATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    half = 1 << (XY_FRAC - 13)
    c = (x + half) >> (XY_FRAC - 12)
    s = (y + half) >> (XY_FRAC - 12)
    if q:
        return -c, -s
    return c, s


# Configuration

@dataclasses.dataclass
class Config:
    beam_x: int = 0
    beam_y: int = 0
    quality_min: int = 0
    et_min: int = 0
    lcut: list = dataclasses.field(default_factory=lambda: [0xFFFF] * LIST_LENGTH)
    radius2: list = dataclasses.field(default_factory=lambda: [68121] * ENGINES)
    displaced_min: list = dataclasses.field(default_factory=lambda: [48] * ENGINES)
    resolution: dict = dataclasses.field(default_factory=dict)
    logprob: dict = dataclasses.field(default_factory=dict)
    # Sizes of the specification, open to change only for sizing studies
    buffer_entries: int = 1024
    cone_queue_depth: int = CONE_QUEUE_DEPTH
    record_queue_depth: int = RECORD_QUEUE_DEPTH

    @classmethod
    def example(cls, **changes):
        """A configuration with every table entry loaded, from a simple detector description."""
        config = cls(**changes)
        if "lcut" not in changes:
            config.lcut = [96 + 16 * n for n in range(1, LIST_LENGTH + 1)]
        if not config.resolution:
            for address in range(1024):
                pt_bin = address >> 5
                eta_bin = signed(address & 31, 5)
                resolution_um = 12.0 + 180.0 / (1 + pt_bin) + 1.5 * abs(eta_bin)
                config.resolution[address] = min(65535, round(65536 / resolution_um))
        if not config.logprob:
            for address in range(256):
                significance = (address * 4 + 2) / 16.0
                lp_pos = min(4095, round(16 * significance * significance / 2))
                lp_neg = min(4095, round(16 * (0.3 + significance * significance / 1.6)))
                config.logprob[address] = (lp_pos, lp_neg)
        return config

    def to_json(self):
        data = dataclasses.asdict(self)
        data["resolution"] = {str(key): value for key, value in self.resolution.items()}
        data["logprob"] = {str(key): list(value) for key, value in self.logprob.items()}
        return data

    @classmethod
    def from_json(cls, data):
        data = dict(data)
        data["resolution"] = {int(key): value for key, value in data.get("resolution", {}).items()}
        data["logprob"] = {int(key): tuple(value) for key, value in data.get("logprob", {}).items()}
        return cls(**data)


# Words

def track_fields(data48):
    return {
        "phi": data48 & 0xFFF,
        "d0": signed(data48 >> 12, 12),
        "eta": signed(data48 >> 24, 12),
        "pt": (data48 >> 36) & 0xFF,
        "quality": (data48 >> 44) & 0xF,
    }


def track_word(phi, d0, eta, pt, quality):
    return ((phi & 0xFFF) | (d0 & 0xFFF) << 12 | (eta & 0xFFF) << 24
            | (pt & 0xFF) << 36 | (quality & 0xF) << 44)


def cone_fields(data32):
    return {"phi": data32 & 0xFFF, "eta": signed(data32 >> 12, 12), "et": (data32 >> 24) & 0xFF}


def cone_word(phi, eta, et):
    return (phi & 0xFFF) | (eta & 0xFFF) << 12 | (et & 0xFF) << 24


def decode_entry(word):
    return {
        "phi": word & 0xFFF,
        "eta": signed(word >> 12, 12),
        "sig": signed(word >> 24, 12),
        "lp_pos": (word >> 36) & 0xFFF,
        "lp_neg": (word >> 48) & 0xFFF,
        "last": (word >> 60) & 1,
        "empty": (word >> 61) & 1,
        "loss": (word >> 62) & 1,
        "used": (word >> 63) & 1,
    }


def end_entry_word(loss):
    return ENTRY_LAST | ENTRY_EMPTY | (ENTRY_LOSS if loss else 0)


# Track processing

def resolution_address(pt, eta):
    return (pt >> 3) << 5 | (eta & 0xFFF) >> 7


def track_entry(data48, cfg):
    """Every intermediate value of one track and its buffer entry word (last, empty and loss clear).

    A lookup at an address missing from cfg gives None for the values that depend on it and
    'defined' False.
    """
    fields = track_fields(data48)
    c, s = sincos(fields["phi"])
    b = (signed(cfg.beam_x, 12) * s - signed(cfg.beam_y, 12) * c) >> 12
    d0c = fields["d0"] + b
    assert -8192 <= d0c <= 8191
    address = resolution_address(fields["pt"], fields["eta"])
    r = cfg.resolution.get(address)
    if r is not None:
        r &= 0xFFFF
    result = dict(fields, c=c, s=s, b=b, d0c=d0c, resolution_address=address, r=r,
                  sig=None, logprob_address=None, lp_pos=None, lp_neg=None,
                  used=int(fields["quality"] >= (cfg.quality_min & 0xF)), word=None, defined=False)
    if r is None:
        return result
    sig = max(-2047, min(2047, (d0c * r) >> 12))
    logprob_address = min(abs(sig) >> 2, 255)
    result.update(sig=sig, logprob_address=logprob_address)
    pair = cfg.logprob.get(logprob_address)
    if pair is None:
        return result
    lp_pos = pair[0] & 0xFFF
    lp_neg = pair[1] & 0xFFF
    result.update(lp_pos=lp_pos, lp_neg=lp_neg, defined=True)
    result["word"] = ((fields["phi"] | (fields["eta"] & 0xFFF) << 12 | (sig & 0xFFF) << 24
                       | (lp_pos & 0xFFF) << 36 | (lp_neg & 0xFFF) << 48)
                      | (ENTRY_USED if result["used"] else 0))
    return result


# Cone engines

def cone_test(track_phi, track_eta, cone_phi, cone_eta, radius2):
    dphi = signed(track_phi - cone_phi, 12)
    deta = track_eta - cone_eta
    inside = abs(dphi) <= 511 and abs(deta) <= 511 and dphi * dphi + deta * deta <= radius2
    return inside, dphi, deta


def lifetime_sign(sig, dphi, lp_pos, lp_neg):
    t = sig if dphi >= 0 else -sig
    lp = lp_pos if t >= 0 else lp_neg
    return t, lp


class SortedList:
    """The 16 largest values of t, each with its lp. Of several equal smallest values, the newest is replaced."""

    def __init__(self):
        self.entries = []
        self.arrivals = []
        self.inserted = 0

    def insert(self, t, lp):
        self.inserted += 1
        if len(self.entries) < LIST_LENGTH:
            self.entries.append((t, lp))
            self.arrivals.append(self.inserted)
            return True
        smallest = min(range(LIST_LENGTH), key=lambda index: (self.entries[index][0], -self.arrivals[index]))
        if t > self.entries[smallest][0]:
            self.entries[smallest] = (t, lp)
            self.arrivals[smallest] = self.inserted
            return True
        return False

    def count(self):
        return len(self.entries)

    def total(self):
        if any(lp is None for _, lp in self.entries):
            return None
        return sum(lp for _, lp in self.entries)


def slot_results(tracks, cone, radius2, displaced_min):
    """N, L, D and the list of one slot. tracks are entry dicts (decode_entry or track_entry)."""
    if cone is None:
        return {"valid": False, "N": 0, "L": 0, "D": 0, "list": [], "members": 0, "defined": True}
    cone_phi, cone_eta = cone
    ranked = SortedList()
    displaced = 0
    members = 0
    defined = True
    for track in tracks:
        if track.get("empty") or not track["used"]:
            continue
        inside, dphi, _ = cone_test(track["phi"], track["eta"], cone_phi, cone_eta, radius2)
        if not inside:
            continue
        members += 1
        if track["sig"] is None:
            defined = False
            continue
        t, lp = lifetime_sign(track["sig"], dphi, track["lp_pos"], track["lp_neg"])
        ranked.insert(t, lp)
        if t >= displaced_min:
            displaced = min(displaced + 1, 31)
    total = ranked.total()
    if total is None:
        defined = False
    return {"valid": True, "N": ranked.count(), "L": total, "D": displaced,
            "list": sorted(ranked.entries, reverse=True), "members": members, "defined": defined}


def engine_results(tracks, slots, engine, cfg):
    """Results of one engine for one event: a list of slot results and the res_data word.

    slots holds CONES_PER_ENGINE items, each None (invalid) or (phi, eta) of the loaded cone.
    """
    results = [slot_results(tracks, slots[j], cfg.radius2[engine] & 0x7FFFF, signed(cfg.displaced_min[engine], 12))
               for j in range(CONES_PER_ENGINE)]
    word = 0
    defined = all(result["defined"] for result in results)
    if defined:
        for j, result in enumerate(results):
            word |= (result["L"] & 0xFFFF) << (21 * j) | (result["N"] & 0x1F) << (21 * j + 16)
        word |= max(result["D"] for result in results) << (21 * CONES_PER_ENGINE)
    return {"slots": results, "max_D": max(result["D"] for result in results),
            "res_data": word if defined else None, "defined": defined}


# Evaluation and decision

def tagged(n, total, lcut):
    """A cone of fewer than two tracks is never tagged, whatever L_CUT[0] holds."""
    return n >= 2 and total >= (lcut[n - 1] & 0xFFFF)


def decision_word(engines, cone_count, cone_overflow, track_loss, lcut):
    """Assemble the decision word from the four engine results of an event."""
    tags = 0
    for i in range(min(cone_count, CHIP_CONES)):
        slot = engines[i % ENGINES]["slots"][i // ENGINES]
        if tagged(slot["N"], slot["L"], lcut):
            tags |= 1 << i
    displaced_max = max(engine["max_D"] for engine in engines)
    return (tags | min(cone_count, 31) << 20 | displaced_max << 25
            | int(bool(cone_overflow)) << 30 | int(bool(track_loss)) << 31)


def decode_decision(word):
    return {"tag": word & 0xFFFFF, "cone_count": (word >> 20) & 0x1F, "displaced_max": (word >> 25) & 0x1F,
            "cone_overflow": (word >> 30) & 1, "track_loss": (word >> 31) & 1}


# Schedule

class Result:
    def __init__(self):
        self.events = []
        self.entries = []
        self.loads = []
        self.stats = {}
        self.pending = {}


def _cycle(stream, index):
    if 0 <= index < len(stream):
        return stream[index]
    return (0, 0, 0)


class Schedule:
    """Buffer writer, sequencer, cone queues and event records, one edge at a time."""

    def __init__(self, tracks, cones, cfg):
        self.tracks = tracks
        self.cones = cones
        self.cfg = cfg
        self.result = Result()
        self.track_cache = {}

        # Track side
        self.buffer = collections.deque()
        self.missed_ends = 0
        self.incoming_loss = False
        self.track_event = 0
        self.event_first = True
        self.event_entries = collections.defaultdict(list)
        self.dropped_tracks = 0
        self.track_pairing_lost = None

        # Cone side
        self.queues = [collections.deque() for _ in range(ENGINES)]
        self.missed_cone_ends = 0
        self.cone_records = []
        self.records_held = 0
        self.incoming_count = 0
        self.incoming_overflow = False
        self.pending_cones = collections.Counter()
        self.last_load = {}
        self.loads = collections.defaultdict(list)
        self.dropped_cones = 0
        self.cone_pairing_lost = None

        # Sequencer
        self.first_exit = {}
        self.last_exit = {}
        self.stalls = 0
        self.waits = 0

        self.max_buffer = 0
        self.max_queue = [0] * ENGINES
        self.max_records = 0
        self.max_missed = 0
        self.max_missed_cones = 0

    def run(self):
        input_end = max(len(self.tracks) + WRITER_DELAY, len(self.cones) + 1)
        quiet = 0
        edge = 0
        while True:
            # Occupancies before the edge
            occupancy = len(self.buffer)
            queue_held = [len(queue) for queue in self.queues]
            records_held = self.records_held

            # Exits come first, because a set freed at this edge can be loaded at it
            activity = self.issue(edge)
            activity |= self.load(edge)
            activity |= self.write(edge, occupancy)
            activity |= self.take_cone(edge, queue_held, records_held)

            self.max_buffer = max(self.max_buffer, len(self.buffer))
            self.max_records = max(self.max_records, self.records_held)
            for engine, queue in enumerate(self.queues):
                self.max_queue[engine] = max(self.max_queue[engine], len(queue))

            # Stop once the inputs are over and nothing moves
            if edge >= input_end:
                quiet = 0 if activity else quiet + 1
                if quiet > 2 * INPUT_LATENCY:
                    break
            edge += 1
        self.decide()
        self.collect(edge)
        return self.result

    def cone_set_ready(self, k):
        """Edge R_k, or None while the cone event is not recorded or still has cones queued."""
        if k >= len(self.cone_records) or self.pending_cones[k] > 0:
            return None
        ready = self.cone_records[k]["enter"] + RECORD_DELAY
        if k in self.last_load:
            ready = max(ready, self.last_load[k] + 1)
        return ready

    def issue(self, edge):
        if not self.buffer:
            return False
        head = self.buffer[0]
        if head["write"] + BUFFER_DELAY > edge:
            return False
        k = head["event"]
        if head["first"]:
            ready = self.cone_set_ready(k)
            if ready is None or ready > edge:
                self.stalls += 1
                return False
        self.buffer.popleft()
        head["exit"] = edge
        if edge > head["write"] + BUFFER_DELAY:
            self.waits += 1
        if head["first"]:
            self.first_exit[k] = edge
            self.records_held -= 1
        if head["last"]:
            self.last_exit[k] = edge
        return True

    def load(self, edge):
        activity = False
        for queue in self.queues:
            if not queue or queue[0]["write"] >= edge:
                continue
            k = queue[0]["event"]
            if k >= CONE_SETS and self.last_exit.get(k - CONE_SETS, edge + 1) > edge:
                continue

            # Take every cone of the head event written before this edge, each into its own slot
            while queue and queue[0]["event"] == k and queue[0]["write"] < edge:
                cone = queue.popleft()
                cone["load"] = edge
                self.pending_cones[k] -= 1
                self.last_load[k] = edge
                self.loads[k].append(cone)
                self.result.loads.append(cone)
            activity = True
        return activity

    def append_entry(self, entry):
        self.buffer.append(entry)
        self.result.entries.append(entry)
        self.event_entries[self.track_event].append(entry)
        self.event_first = False
        if entry["last"]:
            self.track_event += 1
            self.event_first = True
            # A replay closes an earlier event, so the open event keeps its mark
            if entry["kind"] != "replay":
                self.incoming_loss = False

    def write(self, edge, occupancy):
        activity = False
        size = self.cfg.buffer_entries

        # Replay a missed end mark
        replayed = False
        if self.missed_ends > 0 and occupancy < size:
            self.append_entry({"kind": "replay", "sample": None, "write": edge, "event": self.track_event,
                               "first": self.event_first, "last": True, "loss": True,
                               "word": end_entry_word(True)})
            self.missed_ends -= 1
            replayed = True
            activity = True

        # Take the entry sampled 16 edges earlier
        valid, last, data = _cycle(self.tracks, edge - WRITER_DELAY)
        if valid or last:
            activity = True
            open_writer = not replayed and self.missed_ends == 0
            track_fits = open_writer and occupancy <= size - 2
            end_fits = open_writer and occupancy <= size - 1
            if valid and not track_fits:
                self.dropped_tracks += 1
                self.incoming_loss = True
            if valid and track_fits:
                if data not in self.track_cache:
                    self.track_cache[data] = track_entry(data, self.cfg)
                info = self.track_cache[data]
                loss = bool(last and self.incoming_loss)
                word = info["word"]
                if word is not None:
                    word |= (ENTRY_LAST if last else 0) | (ENTRY_LOSS if loss else 0)
                self.append_entry({"kind": "track", "sample": edge - WRITER_DELAY, "write": edge,
                                   "event": self.track_event, "first": self.event_first, "last": bool(last),
                                   "loss": loss, "word": word, "info": info})
            elif last and end_fits:
                # Keep the end mark of a last track that finds only the entry reserved for end marks
                self.append_entry({"kind": "end", "sample": edge - WRITER_DELAY, "write": edge,
                                   "event": self.track_event, "first": self.event_first, "last": True,
                                   "loss": self.incoming_loss, "word": end_entry_word(self.incoming_loss)})
            elif last:
                if self.missed_ends < MISSED_LIMIT:
                    self.missed_ends += 1
                elif self.track_pairing_lost is None:
                    self.track_pairing_lost = edge
                self.incoming_loss = False
        self.max_missed = max(self.max_missed, self.missed_ends)
        return activity

    def take_cone(self, edge, queue_held, records_held):
        activity = False
        depth = self.cfg.record_queue_depth

        # Insert an empty cone event for a missed cone_last
        records = records_held
        if self.missed_cone_ends > 0 and records < depth:
            self.cone_records.append({"enter": edge, "count": 0, "overflow": True, "inserted": True})
            self.records_held += 1
            records += 1
            self.missed_cone_ends -= 1
            activity = True

        # Record or count the incoming cone_last
        valid, last, data = _cycle(self.cones, edge - 1)
        recorded = False
        if last:
            activity = True
            if self.missed_cone_ends == 0 and records < depth:
                recorded = True
            elif self.missed_cone_ends < MISSED_LIMIT:
                self.missed_cone_ends += 1
            elif self.cone_pairing_lost is None:
                self.cone_pairing_lost = edge

        # Queue the incoming cone
        if valid:
            activity = True
            index = self.incoming_count
            self.incoming_count += 1
            fields = cone_fields(data)
            engine = index % ENGINES
            if self.missed_cone_ends > 0 or index >= CHIP_CONES:
                self.dropped_cones += 1
                self.incoming_overflow = True
            elif fields["et"] < (self.cfg.et_min & 0xFF):
                pass
            elif queue_held[engine] >= self.cfg.cone_queue_depth:
                self.dropped_cones += 1
                self.incoming_overflow = True
            else:
                k = len(self.cone_records)
                self.queues[engine].append({"sample": edge - 1, "write": edge, "event": k, "engine": engine,
                                            "slot": index // ENGINES, "index": index,
                                            "phi": fields["phi"], "eta": fields["eta"]})
                self.pending_cones[k] += 1

        if last:
            if recorded:
                self.cone_records.append({"enter": edge, "count": self.incoming_count,
                                          "overflow": self.incoming_overflow, "inserted": False})
                self.records_held += 1
            self.incoming_count = 0
            self.incoming_overflow = False
        self.max_missed_cones = max(self.max_missed_cones, self.missed_cone_ends)
        return activity

    def pairing_lost_at(self, edge):
        return any(lost is not None and edge > lost for lost in (self.track_pairing_lost, self.cone_pairing_lost))

    def decide(self):
        cfg = self.cfg
        for k in range(self.track_event):
            if k not in self.last_exit:
                break
            entries = self.event_entries[k]
            record = self.cone_records[k]

            # Rebuild the cone set the event saw
            slots = [[None] * CONES_PER_ENGINE for _ in range(ENGINES)]
            for cone in self.loads.get(k, []):
                assert cone["load"] < self.first_exit[k]
                slots[cone["engine"]][cone["slot"]] = (cone["phi"], cone["eta"])

            tracks = [dict(entry["info"], empty=0) for entry in entries if entry["kind"] == "track"]
            engines = [engine_results(tracks, slots[engine], engine, cfg) for engine in range(ENGINES)]
            defined = all(engine["defined"] for engine in engines)
            dec_cycle = self.last_exit[k] + DECISION_LATENCY
            loss = entries[-1]["loss"] or self.pairing_lost_at(dec_cycle)
            word = None
            if defined:
                word = decision_word(engines, record["count"], record["overflow"], loss, cfg.lcut)
            self.result.events.append({
                "event": k,
                "first_exit": self.first_exit[k],
                "exit": self.last_exit[k],
                "decision": word,
                "dec_cycle": dec_cycle,
                "entries": len(entries),
                "tracks": len(tracks),
                "cones": record["count"],
                "track_loss": int(bool(loss)),
                "cone_overflow": int(record["overflow"]),
                "inserted": record["inserted"],
                "replayed": entries[-1]["kind"] == "replay",
                "last_sample": entries[-1]["sample"],
                "defined": defined,
                "engines": engines,
                "slots": slots,
            })

    def collect(self, edges):
        decided = self.result.events
        per_cycle = 0.0
        if decided:
            span = decided[-1]["exit"] - decided[0]["first_exit"] + 1
            per_cycle = sum(event["entries"] for event in decided) / span
        sampled = [entry for entry in self.result.entries if entry["sample"] is not None and "exit" in entry]
        track_lost = int(self.track_pairing_lost is not None)
        cone_lost = int(self.cone_pairing_lost is not None)
        self.result.stats = {
            "edges": edges,
            "max_queue_occupancy": self.max_queue,
            "max_buffer_occupancy": self.max_buffer,
            "max_record_occupancy": self.max_records,
            "max_missed_ends": self.max_missed,
            "max_missed_cone_ends": self.max_missed_cones,
            "stalls": self.stalls,
            "waiting_entries": self.waits,
            "dropped_tracks": self.dropped_tracks,
            "dropped_cones": self.dropped_cones,
            "track_pairing_lost": track_lost,
            "cone_pairing_lost": cone_lost,
            "status": track_lost | cone_lost << 1,
            "tracks_per_cycle": per_cycle,
            "max_entry_latency": max((entry["exit"] - entry["sample"] for entry in sampled), default=0),
            "max_latency": max((event["dec_cycle"] - event["exit"] for event in decided), default=0),
            "max_input_to_decision": max((event["dec_cycle"] - event["last_sample"] for event in decided
                                          if event["last_sample"] is not None), default=0),
            "events_decided": len(decided),
        }
        self.result.pending = {
            "track_events": self.track_event - len(decided),
            "cone_events": len(self.cone_records) - len(decided),
            "buffer": len(self.buffer),
            "queued_cones": sum(len(queue) for queue in self.queues),
        }


def simulate(tracks, cones, cfg):
    """Cycle-exact schedule of both streams and the decision of every completed event.

    tracks and cones hold one (valid, last, data) item per edge, from edge 0.
    """
    return Schedule(tracks, cones, cfg).run()


def decision_trace(result, length):
    """dec_valid and dec_data for each edge 0 to length - 1."""
    trace = []
    by_edge = {event["dec_cycle"]: event for event in result.events}
    data = 0
    for edge in range(length):
        event = by_edge.get(edge)
        if event is not None:
            data = event["decision"]
            trace.append((1, data))
        else:
            trace.append((0, data))
    return trace


# Input contract

def stream_events(stream):
    """Split a stream into events: a list of (first edge, last edge, [edges of items])."""
    events = []
    current = []
    for edge, (valid, last, _) in enumerate(stream):
        if valid or last:
            current.append(edge)
        if last:
            events.append((current[0], edge, current))
            current = []
    return events, current


def contract_windows(tracks):
    """(earliest edge used by the stream generator, latest edge allowed) for each event's cones."""
    events, _ = stream_events(tracks)
    windows = []
    for k, (first, _, _) in enumerate(events):
        opening = events[k - CONE_SETS][1] + 13 if k >= CONE_SETS else 0
        windows.append((opening, first + 17))
    return windows


def check_contract(tracks, cones):
    """Violations of the input contract: late cones, too many cones, a cone that finds its queue full, or a
    cone_last that finds the event record queue full.

    The queues are followed with every exit at its earliest edge (no entry waits), which is the
    schedule that the contract promises, so the check needs nothing but the two streams.
    """
    violations = []
    track_events, track_open = stream_events(tracks)
    cone_events, cone_open = stream_events(cones)
    if track_open:
        violations.append(f"track stream ends inside event {len(track_events)} (edge {track_open[0]} on)")
    if cone_open:
        violations.append(f"cone stream ends inside event {len(cone_events)} (edge {cone_open[0]} on)")

    # Latest arrival and capacity
    for k, (_, last_edge, edges) in enumerate(cone_events):
        if k >= len(track_events):
            violations.append(f"cone event {k} (cone_last at edge {last_edge}) has no track event")
            continue
        closing = track_events[k][0] + 17
        late = [edge for edge in edges if edge > closing]
        if late:
            violations.append(f"event {k}: cone input at edge {late[0]} after the window closes at {closing}")
        count = sum(1 for edge in edges if cones[edge][0])
        if count > CHIP_CONES:
            violations.append(f"event {k}: {count} cones, more than the chip capacity of {CHIP_CONES}")
    for k in range(len(cone_events), len(track_events)):
        violations.append(f"event {k}: no cone_last")

    # Queue occupancy with earliest exits
    set_free = [track_events[k - CONE_SETS][1] + INPUT_LATENCY if k >= CONE_SETS else None
                for k in range(len(track_events))]
    waiting = [[] for _ in range(ENGINES)]
    last_load = [None] * ENGINES
    last_event = [None] * ENGINES
    for k, (_, _, edges) in enumerate(cone_events):
        index = 0
        for edge in edges:
            if not cones[edge][0]:
                continue
            if index < CHIP_CONES:
                engine = index % ENGINES
                held = [load for load in waiting[engine] if load >= edge + 1]
                if len(held) >= CONE_QUEUE_DEPTH:
                    violations.append(f"event {k}: cone {index} at edge {edge} finds engine {engine}'s queue full")
                load = edge + 2
                if k < len(set_free) and set_free[k] is not None:
                    load = max(load, set_free[k])

                # A cone joins its own event's load, and an earlier event's load takes the edge before
                if last_load[engine] is not None:
                    load = max(load, last_load[engine] + (0 if last_event[engine] == k else 1))
                last_load[engine] = load
                last_event[engine] = k
                waiting[engine] = held + [load]
            index += 1

    # Record queue with earliest exits: a record leaves at the first exit of its event, F + 21
    leaves = [first + INPUT_LATENCY for first, _, _ in track_events]
    left = 0
    for k, (_, last_edge, _) in enumerate(cone_events):
        enter = last_edge + 1
        while left < min(k, len(leaves)) and leaves[left] < enter:
            left += 1
        if k - left >= RECORD_QUEUE_DEPTH:
            violations.append(f"event {k}: cone_last at edge {last_edge} finds {k - left} event records queued")
    return violations


# Stream generation

def random_track(generator):
    return track_word(generator.randrange(4096), generator.randrange(-600, 601), generator.randrange(-1400, 1401),
                      generator.randrange(256), generator.randrange(16))


def random_cone(generator):
    return cone_word(generator.randrange(4096), generator.randrange(-1400, 1401), generator.randrange(256))


def compliant_streams(generator, events, max_tracks=300, max_cones=None, gap_rate=0.0, placement="mixed"):
    """Build track and cone streams that meet the input contract.

    Each event's cones go early, late or anywhere in its window (placement "mixed" picks one for
    every event). The track stream idles only where the cone stream could not keep up otherwise.
    """
    if max_cones is None:
        max_cones = CHIP_CONES
    tracks = []
    cones = []
    trk_last_edges = []
    for k in range(events):
        size = min(max_tracks, generator.choice([0, 1, 1, 2, 3, 5, 8, 13, 20, 40, generator.randrange(max_tracks + 1)]))
        count = generator.randrange(max_cones + 1)
        needed = max(count, 1)
        mode = placement if placement != "mixed" else generator.choice(["early", "late", "random"])

        # Delay the track event where its window would be too short
        opening = trk_last_edges[k - CONE_SETS] + 13 if k >= CONE_SETS else 0
        start = max(len(cones), opening)
        if mode == "random":
            start += generator.randrange(12)
        first_track = max(len(tracks), start + needed - 1 - 17)
        if mode == "late":
            start = max(start, first_track + 17 - needed + 1 - generator.randrange(3))
        tracks.extend([(0, 0, 0)] * (first_track - len(tracks)))

        # Send the tracks
        if size == 0:
            tracks.append((0, 1, 0))
        sent = 0
        while sent < size:
            if gap_rate and generator.random() < gap_rate:
                tracks.append((0, 0, 0))
                continue
            sent += 1
            tracks.append((1, int(sent == size), random_track(generator)))
        trk_last_edges.append(len(tracks) - 1)

        # Send the cones
        cones.extend([(0, 0, 0)] * (start - len(cones)))
        if count == 0:
            cones.append((0, 1, 0))
        for i in range(count):
            cones.append((1, int(i == count - 1), random_cone(generator)))
    return tracks, cones


# Directed streams of the cone side

def _put(stream, edge, item):
    stream.extend([(0, 0, 0)] * (edge + 1 - len(stream)))
    assert stream[edge] == (0, 0, 0), f"edge {edge} is taken"
    stream[edge] = item


def _put_cones(stream, edge, words):
    """One cone a cycle from edge, the last with cone_last, or a lone cone_last when words is empty."""
    if not words:
        _put(stream, edge, (0, 1, 0))
    for index, word in enumerate(words):
        _put(stream, edge + index, (1, int(index == len(words) - 1), word))


def _put_tracks(stream, edge, words):
    if not words:
        _put(stream, edge, (0, 1, 0))
    for index, word in enumerate(words):
        _put(stream, edge + index, (1, int(index == len(words) - 1), word))


def record_lead_streams(variant, track, cone, start=8):
    """Cone end marks that lead their tracks, so that many event records wait at once.

    variant "one_track": 60 one-track events back to back, each cone_last alone in its track's cycle.
    variant "pairs": 80 such events, where every fourth has two tracks in one cone, sampled with
    cone_last in the event's first track cycle. variant "marks_first": 24 lone cone_last marks in
    consecutive cycles, then 24 one-track events 3 cycles apart from start + 40.
    track(cone_words, count) gives count track words for an event with those cones, and cone() a cone word.
    """
    tracks = []
    cones = []
    if variant == "one_track":
        for j in range(60):
            _put_tracks(tracks, start + j, track([], 1))
            _put_cones(cones, start + j, [])
    elif variant == "pairs":
        edge = start
        for k in range(80):
            if k % 4 == 3:
                word = cone()
                _put_tracks(tracks, edge, track([word], 2))
                _put_cones(cones, edge, [word])
                edge += 2
            else:
                _put_tracks(tracks, edge, track([], 1))
                _put_cones(cones, edge, [])
                edge += 1
    elif variant == "marks_first":
        for j in range(24):
            _put_cones(cones, start + j, [])
        for j in range(24):
            _put_tracks(tracks, start + 40 + 3 * j, track([], 1))
    else:
        raise ValueError(variant)
    return tracks, cones


def load_burst_streams(cone_count, repeats, track, cone, start=8):
    """Two events with many cones whose sets are freed on consecutive edges, four edges before they leave.

    Each pattern has event A of 30 + 2 (cone_count - 12) entries, then one-entry events B1 to B3, C and
    D, with no idle track cycle. A and B1 to B3 have no cones, and their end marks lead. C and D have
    cone_count cones each, sent one a cycle and ending at the last cycle that the contract allows for
    D. track(cone_words, count) and cone() give the words, as for record_lead_streams.
    """
    long = 30 + 2 * (cone_count - 12)
    length = long + 5
    tracks = []
    cones = []
    for repeat in range(repeats):
        n0 = start + 4 + repeat * length
        c_cones = [cone() for _ in range(cone_count)]
        d_cones = [cone() for _ in range(cone_count)]
        _put_tracks(tracks, n0, track([], long))
        for index in range(3):
            _put_tracks(tracks, n0 + long + index, track([], 1))
        _put_tracks(tracks, n0 + long + 3, track(c_cones, 1))
        _put_tracks(tracks, n0 + long + 4, track(d_cones, 1))

        # End marks of A and B1 to B3 follow the previous pattern's cones
        marks = n0 - 4 if repeat == 0 else n0 + 17
        for index in range(4):
            _put_cones(cones, marks + index, [])
        _put_cones(cones, n0 + long + 22 - 2 * cone_count, c_cones)
        _put_cones(cones, n0 + long + 22 - cone_count, d_cones)
    return tracks, cones


def full_event_streams(cone_count, repeats, track, cone, start=8, long=20):
    """Three one-entry events, then an event of long entries whose cones fill the engines.

    The cones of the long event are sampled one a cycle from the first short event's cycle, and each
    short event's cone_last leads its track by three cycles, with no idle track cycle.
    """
    length = 3 + long
    tracks = []
    cones = []
    for repeat in range(repeats):
        n0 = start + 3 + repeat * length
        for index in range(3):
            _put_tracks(tracks, n0 + index, track([], 1))
            _put_cones(cones, n0 + index - 3, [])
        words = [cone() for _ in range(cone_count)]
        _put_tracks(tracks, n0 + 3, track(words, long))
        _put_cones(cones, n0, words)
    return tracks, cones


# Command line

def main():
    parser = argparse.ArgumentParser(description="Acton-BTAG reference model")
    parser.add_argument("--cones-per-engine", type=int, help="cone slots in each engine (default 3, or BTAG_CONES_PER_ENGINE)")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sincos", help="CORDIC sine and cosine of an azimuth")
    command.add_argument("phi", type=lambda text: int(text, 0))
    command = commands.add_parser("track", help="intermediate values of a 48-bit track word")
    command.add_argument("data", type=lambda text: int(text, 0))
    command.add_argument("--config", help="configuration JSON (default: Config.example())")
    command = commands.add_parser("run", help="schedule and decisions of a case file")
    command.add_argument("case", help="JSON with 'tracks', 'cones' (lists of [valid, last, data]) and 'config'")
    command = commands.add_parser("random", help="schedule a random stream that meets the input contract")
    command.add_argument("--events", type=int, default=200)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--save", help="write the generated case as JSON")
    arguments = parser.parse_args()
    if arguments.cones_per_engine is not None:
        set_cones_per_engine(arguments.cones_per_engine)

    if arguments.command == "sincos":
        c, s = sincos(arguments.phi)
        print(f"c = {c}  s = {s}")
        return 0
    if arguments.command == "track":
        if arguments.config:
            with open(arguments.config) as handle:
                config = Config.from_json(json.load(handle))
        else:
            config = Config.example()
        info = track_entry(arguments.data, config)
        info["word"] = None if info["word"] is None else f"0x{info['word']:016x}"
        for key, value in info.items():
            print(f"{key}: {value}")
        return 0
    if arguments.command == "run":
        with open(arguments.case) as handle:
            case = json.load(handle)
        config = Config.from_json(case.get("config", {}))
        tracks = [tuple(item) for item in case["tracks"]]
        cones = [tuple(item) for item in case["cones"]]
    else:
        generator = random.Random(arguments.seed)
        config = Config.example()
        tracks, cones = compliant_streams(generator, arguments.events)
        if arguments.save:
            with open(arguments.save, "w") as handle:
                json.dump({"tracks": tracks, "cones": cones, "config": config.to_json()}, handle)
    for violation in check_contract(tracks, cones):
        print("contract:", violation)
    result = simulate(tracks, cones, config)
    for event in result.events:
        word = "undefined" if event["decision"] is None else f"0x{event['decision']:08x}"
        print(f"event {event['event']:5d} exit {event['exit']:7d} decision {word} at {event['dec_cycle']:7d}"
              f"  entries {event['entries']:4d} cones {event['cones']:2d}"
              f"  loss {event['track_loss']} overflow {event['cone_overflow']}")
    for key, value in result.stats.items():
        print(f"{key}: {value}")
    print(f"pending: {result.pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
